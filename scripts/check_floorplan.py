#!/usr/bin/env python3
# Engine floorplan and scan check

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").strip()
    if not settings:
        raise ReadError(f"no settings in {path}")
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise ReadError(f"{path} sets no {name}")
    return settings[name]


class Lef:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        text = read_text(path)
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"TYPE (\w+)", body)
            if not kind:
                continue
            if name not in self.layers:
                self.layer_order.append(name)
            layer = {"type": kind.group(1)}
            direction = re.search(r"DIRECTION (\w+)", body)
            width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
            spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
            layer["direction"] = direction.group(1) if direction else None
            layer["width"] = float(width.group(1)) if width else None
            layer["spacing"] = float(spacing.group(1)) if spacing else None
            self.layers[name] = layer
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            self.vias[match.group(1)] = self.shapes(match.group(2))
        for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            macro = {"size": (float(size.group(1)), float(size.group(2))),
                     "class": re.search(r"CLASS (\w+)", body).group(1),
                     "pins": {}, "obs": []}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                macro["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": self.shapes(pin.group(2))}
            obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
            if obs:
                macro["obs"] = self.shapes(obs.group(1))
            self.macros[name] = macro

    @staticmethod
    def shapes(body):
        found = []
        layer = None
        for token in re.finditer(r"LAYER (\S+)|RECT\s+(?:MASK \d+ )?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
            if token.group(1):
                layer = token.group(1)
            elif layer:
                x1, y1, x2, y2 = (float(token.group(i)) for i in range(2, 6))
                found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        return found

    def metal_index(self, name):
        metals = [layer for layer in self.layer_order if self.layers[layer]["type"] == "ROUTING"]
        if name not in metals:
            raise ReadError(f"layer {name} is not a routing layer of the technology")
        return metals.index(name)


class Def:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise ReadError(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = tuple(int(die.group(i)) for i in range(1, 5))
        self.rows = [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)), int(m.group(5)))
                     for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M)]
        self.tracks = [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)), m.group(5))
                       for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M)]
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.net_shapes = []
        self.read_vias(self.section(text, "VIAS"))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "SPECIALNETS"), special=True)
        self.read_nets(self.section(text, "NETS"), special=False)

    def section(self, text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]

    def read_vias(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            shapes = []
            for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.append((rect.group(1),) + tuple(int(rect.group(i)) for i in range(2, 6)))
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                             r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement, re.S)
            if rule:
                cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
                bottom, top = rule.group(3), rule.group(5)
                space_x, space_y = int(rule.group(6)), int(rule.group(7))
                enclosure = [int(rule.group(i)) for i in range(8, 12)]
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
                ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
                offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
                offsets = [int(offset.group(i)) for i in range(1, 5)] if offset else [0, 0, 0, 0]
                for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                                              (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
                    shapes.append((layer, ox + dx - width // 2 - ex, oy + dy - height // 2 - ey,
                                   ox + dx + (width + 1) // 2 + ex, oy + dy + (height + 1) // 2 + ey))
            self.vias[name] = shapes

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return [(layer, round(x1 * self.dbu), round(y1 * self.dbu), round(x2 * self.dbu), round(y2 * self.dbu))
                    for layer, x1, y1, x2, y2 in self.lef.vias[name]]
        raise ReadError(f"{self.path}: via {name} is defined neither in the DEF nor in a LEF")

    def read_components(self, body):
        for statement in self.statements(body):
            head = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[head[1]] = {
                "master": head[2],
                "placed": place is not None,
                "x": int(place.group(2)) if place else 0,
                "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else "N"}

    def read_pins(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\w+)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            shapes = []
            for rect in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                if not place:
                    continue
                layer = rect.group(1)
                x1, y1, x2, y2 = (int(rect.group(i)) for i in range(2, 6))
                box = transform_box((x1, y1, x2, y2), place.group(4), 0, 0)
                px, py = int(place.group(2)), int(place.group(3))
                shapes.append((layer, box[0] + px, box[1] + py, box[2] + px, box[3] + py))
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                               "net": net.group(1) if net else name}

    def read_nets(self, body, special):
        for statement in self.statements(body):
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", statement.split("+", 1)[0])
            use = re.search(r"\+ USE (\w+)", statement)
            if not special:
                self.nets[name] = {"connections": [(inst, pin) for inst, pin in connections if not re.match(r"-?\d", inst)],
                                   "use": use.group(1) if use else "SIGNAL"}
            target = self.special_shapes if special else self.net_shapes
            for shape in self.routing_shapes(statement, special):
                target.append((name,) + shape)

    def routing_shapes(self, statement, special):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        shapes = []
        index = 0
        layer = None
        width = 0
        points = []
        extension_default = 0

        def flush():
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                half = width // 2
                if ax == bx:
                    shapes.append((layer, ax - half, min(ay, by) - extension, ax + half, max(ay, by) + extension))
                else:
                    shapes.append((layer, min(ax, bx) - extension, ay - half, max(ax, bx) + extension, ay + half))

        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                if points:
                    extension = extension_default
                    flush()
                points = []
                index += 1
                if index < len(tokens) and tokens[index] not in ("+", "(") and tokens[index] in self.lef.layers:
                    layer = tokens[index]
                    index += 1
                    if special:
                        width = int(tokens[index])
                        index += 1
                        extension_default = 0
                    else:
                        lef_width = self.lef.layers[layer]["width"] or 0
                        width = round(lef_width * self.dbu)
                        extension_default = width // 2
                    extension = extension_default
                continue
            if token == "(" and layer is not None:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) >= 2 and not (index > 0 and tokens[index - 1] in ("RECT", "VIRTUAL")):
                    x = points[-1][0] if values[0] == "*" and points else int(values[0]) if values[0] != "*" else 0
                    y = points[-1][1] if values[1] == "*" and points else int(values[1]) if values[1] != "*" else 0
                    points.append((x, y))
                index = end + 1
                continue
            if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(" and layer is not None:
                end = tokens.index(")", index + 1)
                values = [int(value) for value in tokens[index + 2:end]]
                if len(values) == 4 and points:
                    x, y = points[-1]
                    shapes.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                    index = end + 1
                    continue
                if len(values) == 2 and tokens[index - 1] not in ("+",):
                    pass
                index = end + 1
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "STYLE"):
                index += 3
                continue
            if token == "+" and index + 2 < len(tokens) and tokens[index + 1] == "RECT":
                layer_name = tokens[index + 2]
                values = [int(value) for value in tokens[index + 3:index + 12] if re.match(r"-?\d+$", value)][:4]
                if len(values) == 4:
                    shapes.append((layer_name, min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3])))
                index += 3
                continue
            if layer is not None and points and token not in ("+", "MASK", "VIRTUAL", "DO", "BY", "STEP") \
                    and not re.match(r"-?\d+$", token) and token != "*":
                extension = extension_default
                flush()
                x, y = points[-1]
                for via_layer, x1, y1, x2, y2 in self.via_shapes(token):
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
                points = [points[-1]]
                index += 1
                continue
            index += 1
        if points:
            extension = extension_default
            flush()
        return shapes


def transform_box(box, orient, width, height):
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x1, y1, x2, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    raise ReadError(f"orientation {orient} is not handled")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def pin_edge(lef_macro):
    ys = [(y1 + y2) / 2 for pin in lef_macro["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK")
          for _, _, y1, _, y2 in pin["shapes"]]
    if not ys:
        raise ReadError("the tile has no signal pins")
    mean = sum(ys) / len(ys)
    height = lef_macro["size"][1]
    if mean < height / 3:
        return "south"
    if mean > 2 * height / 3:
        return "north"
    raise ReadError("the tile's pins are not on one horizontal edge")


def check_outline(design, settings, report):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    width_step = round(float(settings["die_width_step"]) * design.dbu)
    height_step = round(float(settings["die_height_step"]) * design.dbu)
    ratio = width / height
    report.result("outline", width % width_step == 0 and height % height_step == 0 and abs(ratio - 1.5) <= 0.0075,
                  f"die {width / design.dbu:.3f} x {height / design.dbu:.3f} um, ratio {ratio:.4f}, "
                  f"width steps of {width_step / design.dbu} um, height steps of {height_step / design.dbu} um")


def check_macros(design, lef, settings, report):
    tile_master = settings["tile_master"]
    sram_master = settings["sram_master"]
    if tile_master not in lef.macros:
        raise ReadError(f"no LEF for {tile_master}")
    tile_width, tile_height = (round(v * design.dbu) for v in lef.macros[tile_master]["size"])
    native_edge = pin_edge(lef.macros[tile_master])
    tiles = {name: comp for name, comp in design.components.items() if comp["master"] == tile_master}
    srams = {name: comp for name, comp in design.components.items() if comp["master"] == sram_master}
    report.result("macro count", len(tiles) == 16 and len(srams) == 4,
                  f"{len(tiles)} tiles, {len(srams)} SRAMs")
    die_centre = (design.die[1] + design.die[3]) / 2

    # Orientation: every tile's pin edge faces the spine
    wrong = []
    orients = {"south": set(), "north": set()}
    for name, comp in sorted(tiles.items()):
        row = "south" if comp["y"] + tile_height / 2 < die_centre else "north"
        orients[row].add(comp["orient"])
        flipped = comp["orient"] in ("FS", "S")
        edge = native_edge if not flipped else ("north" if native_edge == "south" else "south")
        if not comp["placed"] or edge != ("north" if row == "south" else "south") or comp["orient"] not in ("N", "FS"):
            wrong.append(f"{name} {comp['orient']}")
    mirrored = len(orients["south"]) == 1 and len(orients["north"]) == 1 and orients["south"] != orients["north"]
    report.result("tile orientation", not wrong and mirrored,
                  f"pins on the tile's {native_edge} edge, south row "
                  f"{'/'.join(ORIENT_NAMES.get(o, o) for o in sorted(orients['south']))}, north row "
                  f"{'/'.join(ORIENT_NAMES.get(o, o) for o in sorted(orients['north']))}"
                  + (f", pin edge away from the spine: {', '.join(wrong)}" if wrong else ""))
    wrong = [f"{name} {comp['orient']}" for name, comp in sorted(srams.items()) if comp["orient"] != "N" or not comp["placed"]]
    report.result("SRAM orientation", not wrong, "all R0" if not wrong else ", ".join(wrong))

    # Channels between neighbouring tiles in each row
    limit = float(settings["tile_channel_max"])
    planned = float(settings["tile_channel"])
    widest = 0.0
    bad = []
    for row in ("south", "north"):
        members = sorted((comp["x"], name) for name, comp in tiles.items()
                         if (comp["y"] + tile_height / 2 < die_centre) == (row == "south"))
        for (left_x, left), (right_x, right) in zip(members, members[1:]):
            gap = (right_x - left_x - tile_width) / design.dbu
            widest = max(widest, gap)
            if gap < 0 or gap > limit:
                bad.append(f"{left}-{right} {gap:.3f} um")
    report.result("channels", not bad and planned <= limit <= 12.0,
                  f"widest {widest:.3f} um, limit {limit} um, planned {planned} um" + (f"; {', '.join(bad)}" if bad else ""))
    return tiles


def port_group(name):
    groups = (("west", r"act_in_"), ("east", r"act_out_"),
              ("south", r"(wgt_|clk$|rst_n$|engine_id|scan_en$|scan_in)"),
              ("north", r"(res_|err$|scan_out)"))
    for edge, pattern in groups:
        if re.match(pattern, name):
            return edge
    return None


def pin_side(design, shape):
    _, x1, y1, x2, y2 = shape
    dx1, dy1, dx2, dy2 = design.die
    if x1 <= dx1:
        return "west"
    if x2 >= dx2:
        return "east"
    if y1 <= dy1:
        return "south"
    if y2 >= dy2:
        return "north"
    return "inside"


def check_pins(design, settings, report):
    misplaced = []
    wrong_layer = []
    supply = []
    counts = defaultdict(int)
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            supply.extend(shape[0] for shape in pin["shapes"])
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        expected = port_group(name)
        side = pin_side(design, pin["shapes"][0])
        counts[side] += 1
        if expected is None or side != expected:
            misplaced.append(f"{name} on {side}, wants {expected}")
        layers = {shape[0] for shape in pin["shapes"]}
        allowed = {"M5", "M7"} if side in ("south", "north") else {"M4", "M6"}
        if not layers <= allowed:
            wrong_layer.append(f"{name} on {'/'.join(sorted(layers))}")
    report.result("pin sides", not misplaced,
                  ", ".join(f"{counts[e]} {e}" for e in ("west", "east", "south", "north"))
                  + (f"; {'; '.join(misplaced[:8])}" if misplaced else ""))
    report.result("pin layers", not wrong_layer and set(supply) <= {"M8", "M9"} and supply,
                  f"signal pins on M5/M7 (north, south) and M4/M6 (west, east), supply pins on {'/'.join(sorted(set(supply))) or 'nothing'}"
                  + (f"; {'; '.join(wrong_layer[:8])}" if wrong_layer else ""))

    clock = design.pins.get("clk")
    if clock and clock["shapes"]:
        _, x1, _, x2, _ = clock["shapes"][0]
        offset = ((x1 + x2) / 2 - (design.die[0] + design.die[2]) / 2) / design.dbu
        report.result("clock pin", abs(offset) <= 0.5, f"{offset:+.3f} um from the centre of the south edge")
    else:
        report.result("clock pin", False, "no placed clk pin")

    # East pins repeat the west pins' offsets, layer and width
    mismatched = []
    pairs = 0
    for name, pin in design.pins.items():
        if not name.startswith("act_in_"):
            continue
        partner = design.pins.get("act_out_" + name[len("act_in_"):])
        if partner is None or not pin["shapes"] or not partner["shapes"]:
            mismatched.append(f"{name} has no placed partner")
            continue
        west, east = pin["shapes"][0], partner["shapes"][0]
        same = (west[0] == east[0] and west[2] == east[2] and west[4] == east[4]
                and west[3] - west[1] == east[3] - east[1]
                and west[1] == design.die[0] and east[3] == design.die[2])
        pairs += 1
        if not same:
            mismatched.append(name)
    report.result("east-west pin match", not mismatched and pairs == 259,
                  f"{pairs} pairs" + (f"; differ: {', '.join(mismatched[:8])}" if mismatched else ""))


def check_layers(design, settings, lef, report, level, top_signal, top_supply):
    top_index = lef.metal_index(top_signal)
    supply_index = lef.metal_index(top_supply)
    signal_over = sorted({shape[1] for shape in design.net_shapes
                          if shape[1] in lef.layers and lef.layers[shape[1]]["type"] == "ROUTING"
                          and lef.metal_index(shape[1]) > top_index})
    supply_over = sorted({shape[1] for shape in design.special_shapes
                          if shape[1] in lef.layers and lef.layers[shape[1]]["type"] == "ROUTING"
                          and lef.metal_index(shape[1]) > supply_index})
    pins_over = sorted({shape[0] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                        for shape in pin["shapes"] if lef.metal_index(shape[0]) > top_index})
    report.result(f"{level} routing layers", not signal_over and not supply_over and not pins_over,
                  f"signals to {top_signal} ({len(design.net_shapes)} shapes), supplies to {top_supply}"
                  + (f"; signal wires on {signal_over}" if signal_over else "")
                  + (f"; supply wires on {supply_over}" if supply_over else "")
                  + (f"; signal pins on {pins_over}" if pins_over else ""))


def check_reservation(design, lef, settings, report):
    dbu = design.dbu
    offset = round(float(settings["m7_offset"]) * dbu)
    pitch = round(float(settings["m7_pitch"]) * dbu)
    half = round(float(settings["m7_width"]) * dbu) // 2
    phase = int(settings["m7_reserved_phase"])

    def reserved_hits(x1, x2):
        first = math.ceil((x1 - half - offset) / pitch)
        last = math.floor((x2 + half - offset) / pitch)
        hits = []
        for track in range(first, last + 1):
            centre = offset + track * pitch
            if track % 3 == phase and x1 < centre + half and x2 > centre - half:
                hits.append(track)
        return hits

    offenders = []
    shapes = 0
    for net, layer, x1, y1, x2, y2 in design.special_shapes + design.net_shapes:
        if layer != "M7":
            continue
        shapes += 1
        if reserved_hits(x1, x2):
            offenders.append(f"{net} ({x1 / dbu:.3f}-{x2 / dbu:.3f}, {y1 / dbu:.3f})")
    for name, pin in design.pins.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer == "M7":
                shapes += 1
                if reserved_hits(x1, x2):
                    offenders.append(f"pin {name}")
    for name, comp in design.components.items():
        macro = lef.macros.get(comp["master"])
        if macro is None:
            continue
        width, height = (round(v * dbu) for v in macro["size"])
        pin_shapes = [shape for pin in macro["pins"].values() for shape in pin["shapes"]]
        for layer, x1, y1, x2, y2 in pin_shapes + macro["obs"]:
            if layer != "M7":
                continue
            shapes += 1
            box = transform_box((round(x1 * dbu), round(y1 * dbu), round(x2 * dbu), round(y2 * dbu)),
                                comp["orient"], width, height)
            if reserved_hits(box[0] + comp["x"], box[2] + comp["x"]):
                offenders.append(f"{name} ({comp['master']})")
    bad_tracks = 0
    for axis, start, count, step, layer in design.tracks:
        if layer == "M7" and axis == "X":
            bad_tracks += sum(1 for i in range(count)
                              if (start + i * step - offset) % pitch == 0 and ((start + i * step - offset) // pitch) % 3 == phase)
    report.result("M7 reservation", not offenders and not bad_tracks and shapes > 0,
                  f"{shapes} M7 shapes, none on track 3j+{phase}, {bad_tracks} reserved routing tracks"
                  + (f"; on reserved tracks: {', '.join(offenders[:8])} and {max(0, len(offenders) - 8)} more" if offenders else ""))


# A router that reads the abstract must fit a minimum-width wire on every
# reserved track, so each M7 shape keeps the layer's spacing from that wire
def check_abstract(path, lef, settings, report):
    abstract = Lef()
    abstract.read(path)
    macro = abstract.macros.get("sae_engine")
    if macro is None:
        raise ReadError(f"{path} holds no macro sae_engine")
    spacing = lef.layers.get("M7", {}).get("spacing")
    if not spacing:
        raise ReadError("the technology LEF gives M7 no spacing")
    dbu = 1000
    offset = round(float(settings["m7_offset"]) * dbu)
    pitch = round(float(settings["m7_pitch"]) * dbu)
    keep = round(float(settings["m7_width"]) * dbu) // 2 + round(spacing * dbu)
    phase = int(settings["m7_reserved_phase"])
    shapes = [("obstruction",) + shape for shape in macro["obs"] if shape[0] == "M7"]
    shapes += [(f"pin {name}",) + shape for name, pin in macro["pins"].items()
               for shape in pin["shapes"] if shape[0] == "M7"]
    offenders = []
    for owner, _, x1, y1, x2, y2 in shapes:
        low, high = round(x1 * dbu), round(x2 * dbu)
        first = math.ceil((low - keep - offset) / pitch)
        last = math.floor((high + keep - offset) / pitch)
        blocked = [track for track in range(first, last + 1)
                   if track % 3 == phase and low < offset + track * pitch + keep and high > offset + track * pitch - keep]
        if blocked:
            offenders.append(f"{owner} {x1:.3f}-{x2:.3f} blocks {len(blocked)} reserved tracks")
    report.result("abstract M7 reservation", bool(shapes) and not offenders,
                  f"{len(shapes)} M7 shapes in {os.path.basename(path)}, none within {spacing:.3f} um of a reserved track"
                  if not offenders else f"{len(offenders)} of {len(shapes)} M7 shapes: {'; '.join(offenders[:4])}")


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net, data in design.nets.items():
            for inst, pin in data["connections"]:
                self.net_of[(inst, pin)] = net

    def loads(self, net):
        result = []
        for inst, pin in self.design.nets.get(net, {"connections": []})["connections"]:
            if inst == "PIN":
                port = self.design.pins.get(pin)
                result.append((inst, pin))
                continue
            master = self.lef.macros.get(self.design.components.get(inst, {}).get("master"))
            if master is None:
                raise ReadError(f"no LEF for instance {inst}")
            if master["pins"].get(pin, {}).get("direction", "INPUT") == "INPUT":
                result.append((inst, pin))
        return result

    def is_buffer(self, inst):
        return re.match(r"(BUF|HB|INV)", self.design.components[inst]["master"]) is not None

    def next_stop(self, net, stops):
        # Follow buffers and inverters until a scan input or a stop is found
        frontier = [net]
        seen = set()
        for _ in range(32):
            found = []
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in self.loads(current):
                    if (inst, pin) in stops:
                        found.append((inst, pin))
                    elif inst != "PIN" and pin == "SI" and self.design.components[inst]["master"].startswith("SDF"):
                        found.append((inst, pin))
                    elif inst != "PIN" and self.is_buffer(inst):
                        output = [p for p, data in self.lef.macros[self.design.components[inst]["master"]]["pins"].items()
                                  if data["direction"] == "OUTPUT"]
                        if output and (inst, output[0]) in self.net_of:
                            following.append(self.net_of[(inst, output[0])])
            if found:
                return found
            frontier = following
            if not frontier:
                return []
        return []

    def trace(self, start_net, end):
        count = 0
        net = start_net
        visited = set()
        while True:
            found = self.next_stop(net, {end})
            if len(found) != 1:
                return None, f"{'forks' if found else 'stops'} after {count} flops"
            inst, pin = found[0]
            if (inst, pin) == end:
                return count, None
            if inst in visited:
                return None, f"loops at {inst}"
            visited.add(inst)
            count += 1
            net = self.net_of.get((inst, "QN")) or self.net_of.get((inst, "Q"))
            if net is None:
                return None, f"{inst} drives nothing after {count} flops"


def check_tile_chains(tile, lef, settings, report):
    netlist = Netlist(tile, lef)
    limit = min(int(settings["scan_chain_limit"]), 2000)
    lengths = {}
    for chain in range(int(settings["scan_chains"])):
        start = tile.pins.get(f"scan_in[{chain}]")
        if start is None:
            raise ReadError(f"tile has no scan_in[{chain}]")
        length, problem = netlist.trace(start["net"], ("PIN", f"scan_out[{chain}]"))
        lengths[chain] = length if problem is None else problem
    good = all(isinstance(value, int) and 0 < value <= limit for value in lengths.values())
    report.result("tile scan chains", good and int(settings["scan_chain_limit"]) <= 2000,
                  ", ".join(f"{chain}: {value}" for chain, value in lengths.items()) + f" (limit {limit})")
    return lengths


def check_engine_chains(design, lef, settings, tiles, report):
    netlist = Netlist(design, lef)
    limit = min(int(settings["scan_chain_max"]), 2000)
    first = int(settings["spine_chain_first"])
    count = int(settings["spine_chains"])
    tile_of = {}
    for name in tiles:
        match = re.search(r"u_tile_(\d+)$", name)
        if match:
            tile_of[int(match.group(1))] = name
    problems = []
    lengths = []
    for chain in range(first):
        tile, port = divmod(chain, 3)
        if tile not in tile_of:
            problems.append(f"no tile {tile}")
            continue
        start = design.pins.get(f"scan_in[{chain}]")
        length, problem = netlist.trace(start["net"], (tile_of[tile], f"scan_in[{port}]")) if start else (None, "no port")
        if problem or length:
            problems.append(f"scan_in[{chain}] to {tile_of[tile]}: {problem or f'{length} flops on the way'}")
        out_net = netlist.net_of.get((tile_of[tile], f"scan_out[{port}]"))
        length, problem = netlist.trace(out_net, ("PIN", f"scan_out[{chain}]")) if out_net else (None, "unconnected")
        if problem or length:
            problems.append(f"{tile_of[tile]} to scan_out[{chain}]: {problem or f'{length} flops on the way'}")
    for chain in range(first, first + count):
        start = design.pins.get(f"scan_in[{chain}]")
        length, problem = netlist.trace(start["net"], ("PIN", f"scan_out[{chain}]")) if start else (None, "no port")
        if problem or not length or length > limit:
            problems.append(f"chain {chain}: {problem or length}")
        else:
            lengths.append(length)
    report.result("engine scan chains", not problems and int(settings["scan_chain_max"]) <= 2000,
                  f"{first} tile chains pass through their tiles, spine chains of {min(lengths, default=0)} to "
                  f"{max(lengths, default=0)} flops (limit {limit})" + (f"; {'; '.join(problems[:6])}" if problems else ""))


def cell_utilization(tile, lef):
    core = 0.0
    for site, _, _, count_x, count_y in tile.rows:
        if site not in lef.sites:
            raise ReadError(f"no LEF site {site}")
        width, height = lef.sites[site]
        core += count_x * count_y * width * height
    area = 0.0
    for name, comp in tile.components.items():
        macro = lef.macros.get(comp["master"])
        if macro is None:
            raise ReadError(f"no LEF for {comp['master']}")
        if macro["class"] == "CORE" and not comp["master"].startswith(("FILLER", "DECAP")):
            area += macro["size"][0] * macro["size"][1]
    if core <= 0:
        raise ReadError("the tile has no rows")
    return area / core, core


# The target is the floorplan's figure, taken after global placement and its
# repair. The routed figure is only reported beside it.
def check_utilization(placed, routed, lef, settings, report):
    target = float(settings["utilization"])
    value, core = cell_utilization(placed, lef)
    text = f"{100 * value:.1f}% of {core:.0f} um2 at placement, setting {100 * target:.0f}%, target 57.5% to 58.5%"
    if routed is not None:
        text += f"; {100 * cell_utilization(routed, lef)[0]:.1f}% routed"
    report.result("tile utilization", abs(value - target) <= 0.005 and abs(target - 0.58) < 1e-9, text)


def logic_cells(design, lef):
    cells = slvt = 0
    for comp in design.components.values():
        master = comp["master"]
        macro = lef.macros.get(master)
        if macro is None:
            raise ReadError(f"no LEF for {master}")
        if macro["class"] != "CORE" or re.match(r"(TAPCELL|DECAP|FILLER)", master):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    return cells, slvt


def check_slvt(engine, tile, tiles, lef, settings, report):
    limit = min(float(settings["slvt_limit"]), 0.28)
    engine_cells, engine_slvt = logic_cells(engine, lef)
    tile_cells, tile_slvt = logic_cells(tile, lef)
    total_cells = engine_cells + len(tiles) * tile_cells
    total_slvt = engine_slvt + len(tiles) * tile_slvt
    shares = [(level, slvt / cells if cells else 1.0, cells)
              for level, slvt, cells in (("engine", engine_slvt, engine_cells), ("tile", tile_slvt, tile_cells),
                                         ("total", total_slvt, total_cells))]
    report.result("SLVT share", all(share <= limit for _, share, _ in shares),
                  ", ".join(f"{level} {100 * share:.1f}% of {cells}" for level, share, cells in shares)
                  + f" (limit {100 * limit:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description="Hold the engine layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-placed-def", help="placed tile, where utilization is judged (default: --tile-def)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--engine-settings", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--abstract", help="the engine's abstract LEF, held to the M7 reservation")
    parser.add_argument("--skip", action="append", default=[], choices=["chains", "utilization"])
    args = parser.parse_args()
    report = Report()
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        engine_settings = read_settings(args.engine_settings)
        tile_settings = read_settings(args.tile_settings)
        for name in ("die_width_step", "die_height_step", "tile_channel", "tile_channel_max", "m7_offset", "m7_pitch",
                     "m7_width", "m7_reserved_phase", "signal_layer_max", "scan_chain_max", "spine_chains",
                     "spine_chain_first"):
            setting(engine_settings, name, args.engine_settings)
        for name in ("utilization", "signal_layers", "scan_chains", "scan_chain_limit", "slvt_limit"):
            setting(tile_settings, name, args.tile_settings)
        engine_settings.setdefault("tile_master", "sae_tile")
        engine_settings.setdefault("sram_master", "fakeregfile_64x64")
        print(f"check: reading {args.engine_def}", flush=True)
        engine = Def(args.engine_def, lef)
        print(f"check: reading {args.tile_def}", flush=True)
        tile = Def(args.tile_def, lef)

        check_outline(engine, engine_settings, report)
        tiles = check_macros(engine, lef, engine_settings, report)
        check_pins(engine, engine_settings, report)
        engine_top = engine_settings["signal_layer_max"]
        tile_top = tile_settings["signal_layers"].split("-")[-1]
        report.result("layer settings", lef.metal_index(engine_top) <= lef.metal_index("M7")
                      and lef.metal_index(tile_top) <= lef.metal_index("M5"),
                      f"engine signals to {engine_top}, tile signals to {tile_top}")
        check_layers(engine, engine_settings, lef, report, "engine", "M7", "M9")
        check_layers(tile, tile_settings, lef, report, "tile", "M5", "M5")
        check_reservation(engine, lef, engine_settings, report)
        if args.abstract:
            check_abstract(args.abstract, lef, engine_settings, report)
        check_slvt(engine, tile, tiles, lef, tile_settings, report)
        if "utilization" in args.skip:
            print("SKIP tile utilization", flush=True)
        else:
            if args.tile_placed_def and args.tile_placed_def != args.tile_def:
                print(f"check: reading {args.tile_placed_def}", flush=True)
                check_utilization(Def(args.tile_placed_def, lef), tile, lef, tile_settings, report)
            else:
                check_utilization(tile, None, lef, tile_settings, report)
        if "chains" in args.skip:
            print("SKIP scan chains", flush=True)
        else:
            check_tile_chains(tile, lef, tile_settings, report)
            check_engine_chains(engine, lef, engine_settings, tiles, report)
    except ReadError as error:
        print(f"FAIL input: {error}", flush=True)
        return 2
    print(f"check: {report.failures} rule(s) failed" if report.failures else "check: all rules pass", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
