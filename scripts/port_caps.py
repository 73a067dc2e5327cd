#!/usr/bin/env python3
# Input pin capacitance of a block model against its extracted port nets

import argparse
import csv
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
CAPACITANCE = re.compile(r'^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-0-9.eE+]+)\s*;')
CAP_UNIT = re.compile(r'^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)')
SPEF_UNIT = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
LIBERTY_UNIT = {"ff": 1e-3, "pf": 1.0}


class CapError(Exception):
    pass


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    pins = {}
    scale = None
    cell = pin = None
    try:
        with opener(path, "rt") as handle:
            for line in handle:
                match = CAP_UNIT.match(line)
                if match:
                    scale = float(match.group(1)) * LIBERTY_UNIT[match.group(2).lower()] * 1e3
                    continue
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN.match(line)
                if match and cell:
                    pin = match.group(1)
                    pins[(cell, pin)] = {"direction": None}
                    continue
                if pin is None:
                    continue
                match = DIRECTION.match(line)
                if match:
                    pins[(cell, pin)]["direction"] = match.group(1)
                    continue
                match = CAPACITANCE.match(line)
                if match:
                    pins[(cell, pin)][match.group(1)] = float(match.group(2))
    except (OSError, KeyError) as error:
        raise CapError(f"cannot read {path}: {error}")
    if scale is None:
        raise CapError(f"{path} gives no capacitive_load_unit")
    for values in pins.values():
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if key in values:
                values[key] *= scale
    return pins


def edge_caps(values):
    total = values.get("capacitance")
    rise = values.get("rise_capacitance", total)
    fall = values.get("fall_capacitance", total)
    if rise is None or fall is None:
        raise CapError("pin without capacitance")
    return rise, fall


# Read each port net's total capacitance and the cell pins on it
def read_spef(path, ports):
    names = {}
    nets = {}
    scale = None
    current = None
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    _, value, unit = line.split()
                    scale = float(value) * SPEF_UNIT[unit.upper()] * 1e3
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                elif line.startswith("*D_NET"):
                    _, key, total = line.split()[:3]
                    name = names.get(key, key)
                    current = name if name in ports else None
                    if current:
                        nets[current] = {"total": float(total), "loads": []}
                    section = "net"
                elif current and line.startswith("*I "):
                    fields = line.split()
                    instance, _, pin = fields[1].rpartition(":")
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    nets[current]["loads"].append((names.get(instance, instance), pin, fields[2], cell))
                elif current and line.startswith("*CAP"):
                    current = None
                elif section == "map" and line.strip() and not line.startswith("*"):
                    section = None
    except (OSError, KeyError, ValueError, IndexError) as error:
        raise CapError(f"cannot read {path}: {error}")
    if scale is None:
        raise CapError(f"{path} gives no *C_UNIT")
    for net in nets.values():
        net["total"] *= scale
    return nets


def main():
    parser = argparse.ArgumentParser(description="Check that a block model's input pins carry their port nets.")
    parser.add_argument("--lib", required=True, help="block model")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--spef", required=True, help="the block's extraction")
    parser.add_argument("--liberty", action="append", default=[], help="cell and macro libraries of the corner")
    parser.add_argument("--tolerance", type=float, default=0.01, help="fF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        print(f"ports: reading {args.lib}", flush=True)
        model = {pin: values for (cell, pin), values in read_liberty(args.lib).items() if cell == args.cell}
        inputs = {pin: values for pin, values in model.items() if values["direction"] == "input"}
        if not inputs:
            raise CapError(f"no input pins of {args.cell} in {args.lib}")
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))
        print(f"ports: {len(inputs)} input pins, {len(cells)} cell pins from {len(args.liberty)} libraries", flush=True)
        print(f"ports: reading {args.spef}", flush=True)
        nets = read_spef(args.spef, set(inputs))
    except CapError as error:
        print(f"ports: FAIL {error}", flush=True)
        return 1

    failures = 0
    worst = (0.0, "")
    with open(args.report, "w", newline="") as handle:
        report = csv.writer(handle)
        report.writerow(["port", "edge", "model_ff", "wire_ff", "loads_ff", "difference_ff"])
        for port in sorted(inputs):
            if port not in nets:
                print(f"ports: FAIL {port} has no net in {args.spef}", flush=True)
                failures += 1
                continue
            loads = [0.0, 0.0]
            try:
                for instance, pin, direction, cell in nets[port]["loads"]:
                    if direction != "I":
                        continue
                    if (cell, pin) not in cells:
                        raise CapError(f"{port}: no library pin {cell}/{pin} for {instance}")
                    rise, fall = edge_caps(cells[(cell, pin)])
                    loads[0] += rise
                    loads[1] += fall
                model_caps = edge_caps(inputs[port])
            except CapError as error:
                print(f"ports: FAIL {error}", flush=True)
                failures += 1
                continue
            wire = nets[port]["total"]
            for edge, model_cap, load in zip(("rise", "fall"), model_caps, loads):
                difference = model_cap - wire - load
                report.writerow([port, edge, f"{model_cap:.4f}", f"{wire:.4f}", f"{load:.4f}", f"{difference:+.4f}"])
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {edge}")
                if abs(difference) > args.tolerance:
                    failures += 1
                    if failures <= 20:
                        print(f"ports: FAIL {port} {edge}: model {model_cap:.3f} fF, net {wire:.3f} fF "
                              f"and pins {load:.3f} fF", flush=True)

    print(f"ports: {len(inputs)} inputs compared, largest difference {worst[0]:+.4f} fF {worst[1]}", flush=True)
    if failures:
        print(f"ports: {failures} pin(s) off their net and load by more than {args.tolerance:g} fF", flush=True)
        return 1
    print("ports: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
