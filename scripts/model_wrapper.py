#!/usr/bin/env python3
# One-engine wrapper of the Liberty model

import argparse
import gzip
import re
import sys
from collections import defaultdict

CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
PIN = re.compile(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;')
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class ModelError(Exception):
    pass


def read_pins(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

    # Take the text of the named cell up to the next cell or the end
    cells = list(CELL.finditer(text))
    starts = [match for match in cells if match.group(1) == cell]
    if len(starts) != 1:
        raise ModelError(f"{path} holds {len(starts)} cells named {cell}")
    start = starts[0].end()
    after = [match.start() for match in cells if match.start() > start]
    body = text[start:after[0] if after else len(text)]

    pins = {}
    for name, direction in PIN.findall(body):
        if direction not in ("input", "output"):
            raise ModelError(f"pin {name} of {cell} has direction {direction}")
        if name in pins:
            raise ModelError(f"pin {name} of {cell} appears twice")
        pins[name] = direction
    if not pins:
        raise ModelError(f"no pins in cell {cell} of {path}")
    return pins


def group_ports(pins):
    scalars = {}
    buses = defaultdict(dict)
    for name, direction in pins.items():
        bit = BIT.match(name)
        if bit:
            buses[bit.group(1)][int(bit.group(2))] = direction
        else:
            scalars[name] = direction

    ports = []
    for name, direction in scalars.items():
        if name in buses:
            raise ModelError(f"{name} is both a pin and a bus")
        ports.append((name, direction, None))
    for name, bits in buses.items():
        directions = set(bits.values())
        if len(directions) != 1:
            raise ModelError(f"bus {name} mixes directions {sorted(directions)}")
        high, low = max(bits), min(bits)
        if len(bits) != high - low + 1:
            raise ModelError(f"bus {name} has gaps between bits {low} and {high}")
        ports.append((name, directions.pop(), (high, low)))
    return sorted(ports)


def write_wrapper(path, module, cell, instance, ports):
    lines = [f"// One {cell} with every pin on a port of its own name", f"module {module} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, bits in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {cell} {instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Verilog wrapper of one instance of a Liberty cell")
    parser.add_argument("--lib", required=True, nargs="+", help="Liberty models that must agree on the pins")
    parser.add_argument("--cell", default="sae_engine")
    parser.add_argument("--module", default="sae_engine_top")
    parser.add_argument("--instance", default="engine")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        first = read_pins(args.lib[0], args.cell)
        for path in args.lib[1:]:
            other = read_pins(path, args.cell)
            if other != first:
                apart = sorted(set(other.items()) ^ set(first.items()))
                raise ModelError(f"{path} and {args.lib[0]} differ in pins, first {apart[0][0]}")
        ports = group_ports(first)
        write_wrapper(args.out, args.module, args.cell, args.instance, ports)
    except ModelError as error:
        print(f"wrapper: FAIL {error}")
        return 1
    buses = sum(1 for _, _, bits in ports if bits)
    print(f"wrapper: {args.module} with {len(first)} pins of {args.cell} on {len(ports)} ports"
          f" ({buses} buses), {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
