#!/usr/bin/env python3
# Liberty view of a block against its netlist timing

import argparse
import bisect
import csv
import gzip
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if name == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if following == "(":
            close = tokens.index(")", index)
            args = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex[name].append(args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        raise LibertyError(f"{path}: cannot parse near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        if group.args and group.args[0] == "scalar":
            self.variables, self.indices = [], []
        else:
            if not group.args or group.args[0] not in templates:
                raise LibertyError(f"table {group.kind} has no known template")
            template = templates[group.args[0]]
            self.variables = [template.attributes[f"variable_{i}"] for i in (1, 2) if f"variable_{i}" in template.attributes]
            self.indices = []
            for i in range(1, len(self.variables) + 1):
                source = group if f"index_{i}" in group.complex else template
                self.indices.append(numbers(source.complex[f"index_{i}"][0]))
        self.values = [numbers([row]) for row in group.complex["values"][0]]
        if len(self.variables) == 2 and (len(self.values) != len(self.indices[0])
                                         or any(len(row) != len(self.indices[1]) for row in self.values)):
            raise LibertyError(f"table {group.kind} does not fit its indices")

    @staticmethod
    def interpolate(axis, values, point):
        if len(axis) == 1:
            return values[0]
        upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        x0, x1 = axis[upper - 1], axis[upper]
        return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - x0) / (x1 - x0)

    def value(self, point):
        if not self.variables:
            return self.values[0][0]
        first = point[self.variables[0]]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return self.interpolate(self.indices[0], row, first)
        second = point[self.variables[1]]
        column = [self.interpolate(self.indices[1], row, second) for row in self.values]
        return self.interpolate(self.indices[0], column, first)


def output_load(pin, edge, loads, default_load, pin_load):
    name = pin.args[0]
    load = loads.get(name, default_load)
    if load is None:
        raise LibertyError(f"no load for output {name}")
    # Count the pin's own capacitance as a timer does. The view puts the
    # block's wire on the pin, and its tables start there.
    if pin_load:
        load += float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
    return load


def liberty_arcs(root, cell_name, slew, loads, default_load=None, pin_load=False):
    library = root.find("library")
    if not library:
        raise LibertyError("no library group")
    library = library[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if not cells:
        raise LibertyError(f"no cell {cell_name}")
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew, "input_net_transition": slew}
    arcs = {}
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                label = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(label, name, edge)] = Table(tables[f"{edge}_constraint"], templates).value(point)
            elif kind == "rising_edge":
                label = "output_min" if early else "output_max"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        loaded = dict(point, total_output_net_capacitance=output_load(
                            pin, edge, loads, default_load, pin_load))
                        arcs[(label, name, edge)] = Table(tables[f"cell_{edge}"], templates).value(loaded)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                label = "clock_min" if kind.startswith("min") else "clock_max"
                arcs[(label, name, "rise")] = Table(tables["cell_rise"], templates).value(point)
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compare a block's Liberty view with the block's netlist timing.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--arcs", required=True, help="CSV from the netlist timing")
    parser.add_argument("--cell", default="sae_tile")
    parser.add_argument("--load", type=float, help="output load in fF where the CSV gives none, as the constraints set it")
    parser.add_argument("--pin-load", action="store_true", help="add each output pin's own capacitance to its load")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"liberty: reading {args.lib}", flush=True)
    try:
        root = parse_liberty(args.lib)
        measured = defaultdict(dict)
        loads = {}
        with open(args.arcs) as handle:
            for row in csv.DictReader(handle):
                key = (row["kind"], row["port"], row["edge"])
                measured[(float(row["slew"]), row["derated"] == "1")][key] = float(row["value"])
                if row.get("load"):
                    loads[row["port"]] = float(row["load"])
                elif key[0].startswith("output") and args.load is None:
                    raise LibertyError(f"{key[1]} has no load in the CSV, and no --load is given")
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f"liberty: FAIL cannot read the inputs: {error}", flush=True)
        return 1
    if not measured:
        print(f"liberty: FAIL {args.arcs} holds no arcs", flush=True)
        return 1

    failures = 0
    compared = 0
    worst = (0.0, None)
    with open(args.report, "w") as report:
        report.write("slew,kind,port,edge,liberty,netlist,difference,allowed\n")
        for slew in sorted({slew for slew, _ in measured}):
            # Take constraints with the OCV derates and delays without them,
            # because the level above derates the delays of the view again
            values = {key: value for key, value in measured[(slew, True)].items() if key[0] in ("setup", "hold")}
            values.update({key: value for key, value in measured[(slew, False)].items()
                           if key[0] not in ("setup", "hold")})
            try:
                modelled = liberty_arcs(root, args.cell, slew, loads, args.load, args.pin_load)
            except (LibertyError, KeyError, IndexError, ValueError) as error:
                print(f"liberty: FAIL cannot evaluate {args.lib}: {error}", flush=True)
                return 1
            missing = sorted(set(values) - set(modelled))
            extra = sorted(set(modelled) - set(values))
            for key in missing:
                print(f"liberty: FAIL slew {slew:g}: the view has no {key[0]} arc for {key[1]} {key[2]}", flush=True)
            for key in extra:
                print(f"liberty: FAIL slew {slew:g}: the netlist has no {key[0]} path for {key[1]} {key[2]}", flush=True)
            failures += len(missing) + len(extra)
            for key in sorted(set(values) & set(modelled)):
                netlist = values[key]
                difference = modelled[key] - netlist
                allowed = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(netlist))
                compared += 1
                report.write(f"{slew:g},{key[0]},{key[1]},{key[2]},{modelled[key]:.2f},{netlist:.2f},"
                             f"{difference:.2f},{allowed:.2f}\n")
                if abs(difference) - allowed > worst[0] or worst[1] is None:
                    worst = (abs(difference) - allowed, (slew, key, modelled[key], netlist))
                if abs(difference) > allowed:
                    failures += 1
                    if failures <= 20:
                        print(f"liberty: FAIL slew {slew:g} {key[0]} {key[1]} {key[2]}: view {modelled[key]:.1f} ps, "
                              f"netlist {netlist:.1f} ps", flush=True)

    if worst[1]:
        slew, key, model, netlist = worst[1]
        allowed = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(netlist))
        print(f"liberty: {compared} arcs compared, closest to the bound: slew {slew:g} {key[0]} {key[1]} {key[2]}, "
              f"view {model:.1f} ps, netlist {netlist:.1f} ps, off by {model - netlist:+.1f} of {allowed:.1f} ps",
              flush=True)
    print(f"liberty: {failures} arc(s) outside {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%" if failures
          else "liberty: PASS", flush=True)
    return 1 if failures or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
