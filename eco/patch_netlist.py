#!/usr/bin/env python3
"""Functional ECO patch between two gate netlists"""

import argparse
import gzip
import json
import random
import re
import sys


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = block_text(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def block_text(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty block")


def compile_function(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", " ONES ", expression)
    expression = re.sub(r"\b0\b", " 0 ", expression)
    # Juxtaposed operands are an AND in Liberty
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression.strip())
    expression = expression.replace("& &", "&").replace("& |", "|").replace("& ^", "^")
    return expression


def read_macro_outputs(paths):
    outputs = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT") and macro and pin:
                outputs.add((macro, pin))
    return outputs


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){},;.:\[\]]|\S")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def strip(name):
        return name[1:] if name.startswith("\\") else name

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            if token == "module":
                while tokens[position] != ";":
                    position += 1
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = (high, low)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = strip(tokens[position])
                    if token != "wire":
                        if width:
                            step = -1 if width[0] >= width[1] else 1
                            for bit in range(width[0], width[1] + step, step):
                                ports[f"{name}[{bit}]"] = token
                        else:
                            ports[name] = token
                position += 1
            position += 1
            continue
        # Instance: CELL NAME ( .PIN(NET), ... );
        cell = token
        name = strip(tokens[position + 1])
        position += 2
        assert tokens[position] == "(", (cell, name, tokens[position])
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", (name, tokens[position])
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.append(strip(tokens[position]))
                    position += 1
                position += 1
            elif tokens[position] != ")":
                nets.append(strip(tokens[position]))
                position += 1
            assert tokens[position] == ")", (name, pin, tokens[position])
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        position += 2
        instances[name] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, library, macro_outputs):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.leaf_of = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin, macro_outputs)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.leaf_of[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for net, (name, pin) in self.driver.items():
            if not self.combinational(name):
                self.leaf_of[net] = (name, pin)

    def direction(self, cell, pin, macro_outputs):
        base = pin.split("[")[0]
        if cell in self.library:
            entry = self.library[cell]["pins"].get(base)
            return entry[0] if entry else None
        return "output" if (cell, base) in macro_outputs else "input"

    def combinational(self, name):
        cell = self.instances[name][0]
        return cell in self.library and not self.library[cell]["sequential"]

    def output_function(self, name, pin):
        cell = self.instances[name][0]
        return self.library[cell]["pins"][pin][1]


def is_buffer(netlist, name):
    return name in netlist.instances and netlist.instances[name][0].startswith("BUF")


def tree_loads(netlist, net, depth=0):
    """Loads of a net, counted through the buffers that it drives"""
    count = 0
    for name, pin in netlist.loads.get(net, []):
        if depth < 40 and is_buffer(netlist, name):
            count += tree_loads(netlist, netlist.instances[name][1]["Y"], depth + 1)
        else:
            count += 1
    return count


def canonical(netlist, net):
    """A net traced back through the buffers that drive it"""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if not driver or not is_buffer(netlist, driver[0]):
            return net
        net = netlist.instances[driver[0]][1]["A"]
    return net


def port_buffer_output(netlist, port):
    """The net behind an input port's own buffer, where it has one"""
    loads = netlist.loads.get(port, [])
    if len(loads) == 1 and is_buffer(netlist, loads[0][0]):
        return netlist.instances[loads[0][0]][1]["Y"]
    return port


def layout_name(name):
    """An instance name as the layout database holds it, with escaped brackets"""
    return name.replace("[", "\\[").replace("]", "\\]")


# Simulation on random leaf values

def simulate_cone(netlist, net, patterns, bits, functions):
    """A net's value over given leaf patterns"""
    ones = (1 << bits) - 1
    values = {}

    def value(net):
        if net in values:
            return values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return ones
        if net in netlist.leaf_of:
            result = patterns[netlist.leaf_of[net]]
        else:
            name, pin = netlist.driver[net]
            cell, pins = netlist.instances[name]
            expression = functions.setdefault((cell, pin), compile_function(netlist.output_function(name, pin)))
            scope = {"ONES": ones}
            for input_pin, input_net in pins.items():
                if input_pin != pin and netlist.library[cell]["pins"].get(input_pin, ("", ""))[0] == "input":
                    scope[input_pin] = value(input_net)
            result = eval(expression, {}, scope) & ones
        values[net] = result
        return result

    return value(net)


def simulate(netlist, leaf_values, bits, functions):
    ones = (1 << bits) - 1
    values = {}
    constants = {"1'b0": 0, "1'b1": ones}
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net in constants:
            return constants[net]
        if net in netlist.leaf_of:
            key = netlist.leaf_of[net]
            result = leaf_values.setdefault(key, random.getrandbits(bits))
        elif net in netlist.driver:
            name, pin = netlist.driver[net]
            cell, pins = netlist.instances[name]
            expression = functions.setdefault((cell, pin), compile_function(netlist.output_function(name, pin)))
            scope = {"ONES": ones}
            for input_pin, input_net in pins.items():
                if input_pin != pin and netlist.library[cell]["pins"].get(input_pin, ("", ""))[0] == "input":
                    scope[input_pin] = value(input_net)
            result = eval(expression, {}, scope) & ones
        else:
            result = leaf_values.setdefault(("undriven", net), random.getrandbits(bits))
        values[net] = result
        return result

    nets = set(netlist.driver) | set(netlist.loads)
    for net in nets:
        value(net)
    return values


# Proof of a candidate net by every pattern of its inputs

def support(netlist, net, memo, limit):
    """Leaves that a net depends on, or None beyond the limit"""
    if net in memo:
        return memo[net]
    memo[net] = None
    if net in netlist.leaf_of:
        result = frozenset([netlist.leaf_of[net]])
    elif net in netlist.driver and netlist.combinational(netlist.driver[net][0]):
        name, pin = netlist.driver[net]
        leaves = set()
        result = None
        for input_pin, input_net in netlist.instances[name][1].items():
            if input_pin == pin or input_net in ("1'b0", "1'b1"):
                continue
            below = support(netlist, input_net, memo, limit)
            if below is None:
                break
            leaves |= below
            if len(leaves) > limit:
                break
        else:
            result = frozenset(leaves)
    else:
        result = None
    memo[net] = result
    return result


def exhaustive_patterns(leaves):
    """One value a leaf, together every combination of the leaves"""
    bits = 1 << len(leaves)
    patterns = {}
    for index, leaf in enumerate(leaves):
        period = 2 << index
        block = ((1 << (period // 2)) - 1) << (period // 2)
        patterns[leaf] = block * (((1 << bits) - 1) // ((1 << period) - 1))
    return patterns, bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the layout to patch")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of a black box")
    parser.add_argument("--changed", action="append", default=[], help="register whose input cone is replaced")
    parser.add_argument("--flop-cell", required=True, help="scan flop that takes a new register")
    parser.add_argument("--bits", type=int, default=2048)
    parser.add_argument("--min-ones", type=int, default=32)
    parser.add_argument("--prefix", default="eco_mask")
    parser.add_argument("--max-loads", type=int, default=8, help="most loads of a layout net that a cone may take")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--proof-inputs", type=int, default=18,
                        help="most inputs of a net that is proved over every pattern before it is reused")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    random.seed(1)
    library = read_liberty(args.liberty)
    macro_outputs = read_macro_outputs(args.macro_lef)
    print("patch: reading netlists", flush=True)
    new = Netlist(args.new, library, macro_outputs)
    old = Netlist(args.old, library, macro_outputs)

    # Registers only the patched netlist has, and those named as changed
    new_registers = sorted(name for name in new.instances
                           if not new.combinational(name) and new.instances[name][0] in library
                           and name not in old.instances)
    lost = sorted(name for name in old.instances
                  if not old.combinational(name) and old.instances[name][0] in library
                  and name not in new.instances)
    if lost:
        sys.exit(f"patch: FAIL {len(lost)} registers of the layout are not in the new netlist, such as {lost[:3]}")
    changed = sorted(set(args.changed))
    for name in changed:
        if name not in old.instances or name not in new.instances:
            sys.exit(f"patch: FAIL changed register {name} missing from a netlist")
    print(f"patch: {len(new_registers)} new registers, {len(changed)} changed", flush=True)

    # Leaves that both netlists share carry the same random values
    print("patch: simulating both netlists", flush=True)
    leaf_values = {}
    functions = {}
    new_values = simulate(new, leaf_values, args.bits, functions)
    old_values = simulate(old, leaf_values, args.bits, functions)
    ones = (1 << args.bits) - 1

    # Old nets by value, to take a cone's inputs from the layout where they exist
    dead_candidates = set()
    # Nets with many loads are left alone, since a buffer tree such as the
    # reset's would slow down under the new loads.
    by_value = {}
    for net, value in old_values.items():
        key = old.leaf_of.get(net)
        if key and key[0] != "port" and key[0] in changed:
            continue
        if net not in old.driver or key:
            continue
        loads = tree_loads(old, net)
        if loads > args.max_loads:
            continue
        by_value.setdefault(value, []).append((loads, net))
    for candidates in by_value.values():
        candidates.sort()
    new_support = {}
    old_support = {}

    # Standing gates by function and inputs, buffers looked through
    by_structure = {}
    for name, (cell, pins) in old.instances.items():
        if not old.combinational(name) or is_buffer(old, name):
            continue
        outputs = [pin for pin in pins if library[cell]["pins"].get(pin, ("", ""))[0] == "output"]
        if len(outputs) != 1:
            continue
        pin = outputs[0]
        out_net = pins[pin]
        if tree_loads(old, out_net) > args.max_loads:
            continue
        inputs = tuple(sorted((p, canonical(old, n)) for p, n in pins.items() if p != pin))
        key = (library[cell]["pins"][pin][1], inputs)
        if key not in by_structure or tree_loads(old, out_net) < tree_loads(old, by_structure[key]):
            by_structure[key] = out_net

    def proved(new_net, old_net, inverted):
        """The two nets carry the same function, or its inverse, over every input pattern"""
        leaves = support(new, new_net, new_support, args.proof_inputs)
        if leaves is None or leaves != support(old, old_net, old_support, args.proof_inputs):
            return False
        patterns, bits = exhaustive_patterns(sorted(leaves))
        new_value = simulate_cone(new, new_net, patterns, bits, functions)
        old_value = simulate_cone(old, old_net, patterns, bits, functions)
        return new_value == (old_value ^ ((1 << bits) - 1) if inverted else old_value)

    def reusable(net, value, inverted):
        key = value ^ ones if inverted else value
        for loads, candidate in by_value.get(key, []):
            if proved(net, candidate, inverted):
                return candidate
            summary["refused"].append([net, candidate])
        return None
    summary = {"added": [], "reused": {}, "inverted": {}, "refused": [], "structural": {}, "new_registers": new_registers,
               "changed": changed}
    commands = []
    created = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def usable(value):
        count = bin(value).count("1")
        return args.min_ones <= count <= args.bits - args.min_ones

    def resolve(net):
        """Net of the layout that carries the patched netlist's net"""
        if net in created:
            return created[net]
        key = new.leaf_of.get(net)
        if key:
            if key[0] == "port":
                created[net] = port_buffer_output(old, key[1])
                return created[net]
            name, pin = key
            if name in new_registers:
                created[net] = registers_out[name]
                return created[net]
            old_net = old.instances[name][1].get(pin) if name in old.instances else None
            if old_net is None:
                sys.exit(f"patch: FAIL leaf {name}/{pin} has no counterpart in the layout")
            created[net] = old_net
            return old_net
        value = new_values[net]
        match = reusable(net, value, False) if usable(value) else None
        if match:
            created[net] = match
            summary["reused"][net] = match
            return match
        match = reusable(net, value, True) if usable(value) else None
        if match:
            inst = fresh("cell")
            out_net = fresh("net")
            created[net] = out_net
            commands.append(f"eco_net {out_net}")
            commands.append(f"eco_cell {inst} {args.inverter} {{Y {out_net} A {{{match}}}}}")
            summary["added"].append({"instance": inst, "cell": args.inverter, "from": "inverse of " + match})
            summary["inverted"][net] = match
            return out_net
        # Take a standing gate of the same function on the same inputs, which
        # carries the same net by construction, else copy the driving gate
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        connections = []
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            if input_net in ("1'b0", "1'b1"):
                sys.exit(f"patch: FAIL constant at {name}/{input_pin}")
            connections.append((input_pin, resolve(input_net)))
        function = library[cell]["pins"][pin][1]
        key = (function, tuple(sorted((p, canonical(old, n)) for p, n in connections)))
        if key in by_structure:
            created[net] = by_structure[key]
            summary["structural"][net] = by_structure[key]
            return by_structure[key]
        inst = fresh("cell")
        out_net = fresh("net")
        created[net] = out_net
        commands.append(f"eco_net {out_net}")
        commands.append(f"eco_cell {inst} {cell} {{{pin} {out_net} " +
                        " ".join(f"{p} {{{n}}}" for p, n in connections) + "}")
        summary["added"].append({"instance": inst, "cell": cell, "from": name})
        return out_net

    # New registers first, so that cones may read them
    registers_out = {}
    for name in new_registers:
        registers_out[name] = fresh("q")
        commands.append(f"eco_net {registers_out[name]}")
    for name in new_registers:
        cell, pins = new.instances[name]
        data = resolve(pins["D"])
        commands.append(f"eco_register {{{layout_name(name)}}} {args.flop_cell} {{{data}}} {registers_out[name]}")
    for name in changed:
        cell, pins = new.instances[name]
        data = resolve(pins["D"])
        commands.append(f"eco_rewire {{{layout_name(name)}}} D {{{data}}}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    summary["cells_added"] = len(summary["added"])
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"patch: {len(summary['added'])} gates added, {len(summary['reused'])} cone nets taken from the layout, "
          f"{len(summary['inverted'])} through an inverter (each proved over all its input patterns), "
          f"{len(summary['refused'])} candidates refused by the proof, "
          f"{len(summary['structural'])} standing gates of the same function on the same inputs, "
          f"{len(new_registers)} registers added", flush=True)


if __name__ == "__main__":
    main()
