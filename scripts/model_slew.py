#!/usr/bin/env python3
# Slew axes of a block model's input checks

import argparse
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\)\s*\{')
VARIABLE = re.compile(r'^\s*variable_(\d)\s*:\s*(\w+)\s*;')
INDEX = re.compile(r'^\s*index_(\d)\("([^"]*)"\);')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(rise|fall)_constraint\((\w+)\)\s*\{')
CHECKS = ("setup_rising", "hold_rising")


class ModelError(Exception):
    pass


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        match = TEMPLATE.match(line)
        if match:
            name = match.group(1)
            templates[name] = {"variables": {}, "indices": {}}
            continue
        if name is None:
            continue
        match = VARIABLE.match(line)
        if match:
            templates[name]["variables"][int(match.group(1))] = match.group(2)
            continue
        match = INDEX.match(line)
        if match:
            templates[name]["indices"][int(match.group(1))] = [float(value) for value in match.group(2).split(",")]
            continue
        if line.strip() == "}":
            name = None
    return templates


def data_axis(template, name):
    variables = template["variables"]
    if variables.get(1) != "related_pin_transition" or variables.get(2) != "constrained_pin_transition":
        raise ModelError(f"template {name} is not related by constrained transition: {variables}")
    return template["indices"][2]


def clock_axis(template, name):
    data_axis(template, name)
    return template["indices"][1]


# Walk every input check on the clock and hand each table to the visitor
def walk_checks(lines, clock, visit):
    pin = None
    timing_type = None
    related = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            timing_type = related = None
        elif re.match(r'^\s*timing\(\)\s*\{', line):
            timing_type = related = None
        else:
            match = TIMING_TYPE.match(line)
            if match:
                timing_type = match.group(1)
            match = RELATED.match(line)
            if match:
                related = match.group(1)
            match = TABLE.match(line)
            if match and timing_type in CHECKS and related == clock:
                end = index + 1
                while not lines[end].rstrip().endswith(");"):
                    end += 1
                text = "".join(lines[index + 1:end + 1])
                body = re.search(r'values\((.*)\);', text, re.S)
                if not body:
                    raise ModelError(f"{pin} {timing_type}: no values after line {index + 1}")
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', body.group(1))]
                replacement = visit(pin, timing_type, match.group(1), match.group(2), rows)
                if replacement is not None:
                    lines[index + 1:end + 1] = replacement
                    end = index + len(replacement)
                index = end
        index += 1


def write_axes(args):
    with open(args.lib) as handle:
        lines = handle.readlines()
    templates = read_templates(lines)
    axes = {}
    clocks = set()

    def visit(pin, timing_type, edge, template, rows):
        axis = data_axis(templates[template], template)
        if len(rows) != len(clock_axis(templates[template], template)) or any(len(row) != len(axis) for row in rows):
            raise ModelError(f"{pin} {timing_type} {edge}: table does not fit {template}")
        if axes.setdefault(pin, axis) != axis:
            raise ModelError(f"{pin}: checks on different slew axes")
        clocks.add(tuple(clock_axis(templates[template], template)))
        return None

    walk_checks(lines, args.clock, visit)
    if not axes:
        raise ModelError(f"{args.lib}: no input checks on {args.clock}")
    if len(clocks) != 1:
        raise ModelError(f"{args.lib}: the input checks use {len(clocks)} clock-slew axes, not one")
    with open(args.out, "w") as handle:
        handle.write(" ".join(["@clock", args.clock] + [repr(value) for value in next(iter(clocks))]) + "\n")
        for pin, axis in sorted(axes.items()):
            handle.write(" ".join([pin] + [repr(value) for value in axis]) + "\n")
    print(f"model: {len(axes)} inputs with checks on {args.clock} in {args.lib}")


def read_checks(path):
    """Slacks of every input at every clock slew and data slew, and the period"""
    slacks = {}
    periods = set()
    with open(path) as handle:
        for row in csv.DictReader(handle):
            periods.add(float(row["period"]))
            for key in ("max_rise", "max_fall", "min_rise", "min_fall"):
                value = row[key]
                if value in ("", "INF", "-INF"):
                    continue
                slacks[(row["port"], key, float(row["clock_slew"]), float(row["slew"]))] = float(value)
    if not slacks or len(periods) != 1:
        raise ModelError(f"{path}: no timed slack, or not one clock period")
    return slacks, periods.pop()


def format_rows(rows, indent):
    text = ",\\\n".join(f'{indent}"' + ",".join(f"{value:.6g}" for value in row) + '"' for row in rows)
    return [f"{indent}values({text.lstrip()});\n"]


def apply_checks(args):
    with open(args.lib) as handle:
        lines = handle.readlines()
    templates = read_templates(lines)
    slacks, period = read_checks(args.checks)
    changed = 0
    largest = (0.0, "")

    # Every point of every table from the timed slacks
    # A setup check is its capture edge less the slack, and a hold check the
    # slack negated less the edge. The edge is the whole period nearest the
    # writer's own first point, which keeps a multicycle path's.
    def visit(pin, timing_type, edge, template, rows):
        nonlocal changed, largest
        axis = data_axis(templates[template], template)
        clocks = clock_axis(templates[template], template)
        side = "max" if timing_type == "setup_rising" else "min"
        key = f"{side}_{edge}"
        timed = []
        for clock_slew in clocks:
            try:
                timed.append([slacks[(pin, key, clock_slew, slew)] for slew in axis])
            except KeyError as error:
                raise ModelError(f"{pin} {timing_type} {edge}: no timed slack at clock slew {clock_slew}"
                                 f" and slew {error.args[0][3]}")
        if side == "max":
            capture = period * round((rows[0][0] + timed[0][0]) / period)
            new_rows = [[capture - slack for slack in row] for row in timed]
        else:
            capture = period * round((-timed[0][0] - rows[0][0]) / period)
            new_rows = [[-slack - capture for slack in row] for row in timed]
        for row, new_row in zip(rows, new_rows):
            for old, new in zip(row, new_row):
                if abs(new - old) > abs(largest[0]):
                    largest = (new - old, f"{pin} {timing_type} {edge}")
        changed += 1
        return format_rows(new_rows, " ")

    walk_checks(lines, args.clock, visit)
    if not changed:
        raise ModelError(f"{args.lib}: no input checks on {args.clock}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"model: {changed} check tables timed, largest change from the writer {largest[0]:+.2f} ps at {largest[1]}")
    print(f"model: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    axes = commands.add_parser("axes")
    axes.add_argument("--lib", required=True)
    axes.add_argument("--clock", default="clk")
    axes.add_argument("--out", required=True)
    apply = commands.add_parser("apply")
    apply.add_argument("--lib", required=True)
    apply.add_argument("--checks", required=True)
    apply.add_argument("--clock", default="clk")
    apply.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "axes":
            write_axes(args)
        else:
            apply_checks(args)
    except (ModelError, OSError, ValueError) as error:
        print(f"model: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
