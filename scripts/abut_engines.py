#!/usr/bin/env python3
# Two engines abutted from the LEF abstract

import argparse
import re
import sys
from collections import defaultdict

# Statements allowed inside a pin outside its ports, and inside a port
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
PORT_STATEMENTS = {"LAYER", "RECT", "CLASS"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.shapes = []


def read_macro(path, macro):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")

    scale = None
    size = None
    pins = {}
    inside = False
    pin = None
    in_port = False
    layer = None
    skip_until = None
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if skip_until:
            if words == skip_until:
                skip_until = None
            continue

        # Units and the macro's own block
        if words[:2] == ["DATABASE", "MICRONS"]:
            scale = int(float(words[2]))
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            if not inside:
                skip_until = ["END", words[1]]
            continue
        if not inside:
            continue
        if words == ["END", macro]:
            inside = False
            continue

        # Pin and port contents
        if pin is None:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = Pin(words[1])
            elif words[0] == "OBS":
                skip_until = ["END"]
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"{path}:{number}: cannot read the shape of {pin.name}")
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] not in PORT_STATEMENTS:
                raise LefError(f"{path}:{number}: {pin.name} has a {words[0]} shape, which this check cannot place")
            continue
        if words[0] == "PORT":
            in_port = True
            layer = None
        elif words == ["END", pin.name]:
            pins[pin.name] = pin
            pin = None
        elif words[0] == "DIRECTION":
            pin.direction = words[1]
        elif words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
            raise LefError(f"{path}:{number}: unknown statement {words[0]} in {pin.name}")

    if size is None:
        raise LefError(f"{path}: no macro {macro} with a SIZE")
    if scale is None:
        raise LefError(f"{path}: no DATABASE MICRONS")
    return scale, size, pins


def to_units(value, scale):
    return round(value * scale)


def edge_shapes(pin, side, width, scale):
    # Layer and y span, in database units, of the shapes that reach the die edge
    found = []
    for layer, x1, y1, x2, y2 in pin.shapes:
        if (side == "east" and to_units(x2, scale) == width) or (side == "west" and to_units(x1, scale) == 0):
            found.append((layer, to_units(y1, scale), to_units(y2, scale)))
    return sorted(found)


def describe(shapes, scale):
    return " ".join(f"{layer} y {y1 / scale:.3f}-{y2 / scale:.3f}" for layer, y1, y2 in shapes)


def bus_ports(names):
    # Group pin names into scalars and buses with their width
    buses = defaultdict(set)
    scalars = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].add(int(match.group(2)))
        else:
            scalars.append(name)
    widths = {}
    for base, bits in buses.items():
        if bits != set(range(len(bits))):
            raise LefError(f"bus {base} is not numbered 0 to {len(bits) - 1}")
        widths[base] = len(bits)
    return sorted(scalars), widths


def write_netlist(path, macro, module, chain_scalars, chain_buses, shared):
    wires = [f"  wire chain_{name};" for name in chain_scalars]
    wires += [f"  wire [{width - 1}:0] chain_{name};" for name, width in sorted(chain_buses.items())]
    chain = chain_scalars + sorted(chain_buses)
    west = [f".{port}({port})" for port in shared] + [f".act_out_{name}(chain_{name})" for name in chain]
    east = [f".{port}({port})" for port in shared] + [f".act_in_{name}(chain_{name})" for name in chain]
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(shared)});\n")
        for port in shared:
            handle.write(f"  input {port};\n")
        handle.write("\n".join(wires) + "\n\n")
        handle.write(f"  {macro} engine_west (\n    " + ",\n    ".join(west) + "\n  );\n\n")
        handle.write(f"  {macro} engine_east (\n    " + ",\n    ".join(east) + "\n  );\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Place two engines side by side and match their chain pins.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="sae_engine")
    parser.add_argument("--module", default="two_engines")
    parser.add_argument("--netlist", required=True, help="two-engine Verilog to write")
    parser.add_argument("--report", required=True, help="CSV of the matched pin pairs")
    args = parser.parse_args()

    print(f"abut: reading {args.lef}", flush=True)
    try:
        scale, (width, height), pins = read_macro(args.lef, args.macro)
    except LefError as error:
        print(f"abut: FAIL {error}", flush=True)
        return 1
    edge = to_units(width, scale)
    print(f"abut: {args.macro} {width:g} x {height:g} um, {len(pins)} pins; "
          f"west engine at x = 0, east engine at x = {width:g} um, both R0", flush=True)

    # Pair every chain output of the west engine with its input on the east engine
    outputs = {name[len("act_out_"):] for name in pins if name.startswith("act_out_")}
    inputs = {name[len("act_in_"):] for name in pins if name.startswith("act_in_")}
    failures = []
    for name in sorted(outputs - inputs):
        failures.append(f"act_out_{name} has no act_in_{name}")
    for name in sorted(inputs - outputs):
        failures.append(f"act_in_{name} has no act_out_{name}")
    for required in ("clk", "scan_en"):
        if required not in pins or pins[required].direction != "INPUT":
            failures.append(f"no input pin {required}")

    rows = []
    layers = defaultdict(int)
    for name in sorted(outputs & inputs):
        source = pins[f"act_out_{name}"]
        sink = pins[f"act_in_{name}"]
        if source.direction != "OUTPUT" or sink.direction != "INPUT":
            failures.append(f"act_out_{name} is {source.direction} and act_in_{name} is {sink.direction}")
        east_side = edge_shapes(source, "east", edge, scale)
        west_side = edge_shapes(sink, "west", edge, scale)
        if not east_side:
            failures.append(f"act_out_{name} has no shape on the east edge")
            continue
        if not west_side:
            failures.append(f"act_in_{name} has no shape on the west edge")
            continue

        # Placed side by side, the west engine's east edge and the east
        # engine's west edge lie on one line, so equal spans touch there
        if east_side != west_side:
            failures.append(f"act_out_{name} {describe(east_side, scale)} does not meet "
                            f"act_in_{name} {describe(west_side, scale)}")
            continue
        layer, y1, y2 = east_side[0]
        layers[layer] += 1
        rows.append(f"act_out_{name},act_in_{name},{layer},{y1 / scale:.3f},{y2 / scale:.3f},{width:.3f}")

    with open(args.report, "w") as report:
        report.write("west_pin,east_pin,layer,y_low,y_high,x\n")
        report.write("".join(row + "\n" for row in rows))

    for failure in failures[:20]:
        print(f"abut: FAIL {failure}", flush=True)
    if len(failures) > 20:
        print(f"abut: FAIL and {len(failures) - 20} more", flush=True)
    if not rows:
        failures.append("no chain pin pairs")
        print("abut: FAIL no chain pin pairs", flush=True)
    if failures:
        return 1
    per_layer = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    print(f"abut: {len(rows)} chain pins meet their partners across x = {width:g} um ({per_layer})", flush=True)

    # Connect the chain and share clk and scan_en
    try:
        scalars, buses = bus_ports(sorted(outputs))
    except LefError as error:
        print(f"abut: FAIL {error}", flush=True)
        return 1
    write_netlist(args.netlist, args.macro, args.module, scalars, buses, ["clk", "scan_en"])
    print(f"abut: wrote {args.netlist}", flush=True)
    print("abut: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
