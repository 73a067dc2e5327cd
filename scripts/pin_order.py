#!/usr/bin/env python3
# Engine pin order

import argparse
import os
import sys
import textwrap
from collections import defaultdict

EDGES = ("west", "east", "south", "north")
EDGE_TITLES = {
    "west": "West edge, south to north",
    "east": "East edge, south to north",
    "south": "South edge, west to east",
    "north": "North edge, west to east",
}
CHAIN_PAIRS = (("act_in_", "act_out_"), ("act_out_", "act_in_"))
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation as a map of a point (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def progress(text):
    print(f"pin_order: {text}", flush=True)


def um(value, dbu):
    return f"{value / dbu:.3f}"


def read_def(path):
    """Units, die box and pins of a DEF: {name: {"use", "shapes": [(layer, x1, y1, x2, y2)]}}."""
    if not os.path.isfile(path):
        raise InputError(f"no layout {path}")
    dbu = None
    die = None
    design = None
    declared = None
    statements = []
    current = []
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    if len(words) != 10 or words[1] != "(" or words[5] != "(":
                        raise InputError(f"{path}:{number}: die area is not a rectangle: {line.strip()}")
                    die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] == "PINS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current.extend(words)
            if current[-1] == ";":
                statements.append((number, current[:-1]))
                current = []
    if dbu is None or die is None or design is None:
        raise InputError(f"{path} has no DESIGN, UNITS or DIEAREA before its pins")
    if declared is None:
        raise InputError(f"{path} has no PINS section")
    if current:
        raise InputError(f"{path}: pin statement not ended: {' '.join(current[:6])}")
    pins = {}
    for number, tokens in statements:
        name, pin = read_def_pin(path, number, tokens)
        if name in pins:
            raise InputError(f"{path}:{number}: pin {name} is given twice")
        pins[name] = pin
    if len(pins) != declared:
        raise InputError(f"{path} declares {declared} pins and holds {len(pins)}")
    return {"design": design, "dbu": dbu, "die": die, "pins": pins}


def read_point(path, number, tokens, at):
    if tokens[at:at + 4:3] != ["(", ")"]:
        raise InputError(f"{path}:{number}: expected a point at '{' '.join(tokens[at:at + 4])}'")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2])
    except ValueError:
        raise InputError(f"{path}:{number}: bad point '{' '.join(tokens[at:at + 4])}'")


def read_def_pin(path, number, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}:{number}: unparsed pin statement '{' '.join(tokens[:6])}'")
    name = tokens[1]
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    at = 2
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise InputError(f"{path}:{number}: pin {name}: unparsed '{' '.join(tokens[at:at + 4])}'")
        key = tokens[at + 1]
        if key in ("NET", "DIRECTION"):
            at += 3
        elif key == "USE":
            use = tokens[at + 2]
            at += 3
        elif key == "SPECIAL":
            at += 2
        elif key == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            at += 2
        elif key == "LAYER":
            layer = tokens[at + 2]
            at += 3
            if tokens[at] == "MASK":
                at += 2
            low = read_point(path, number, tokens, at)
            high = read_point(path, number, tokens, at + 4)
            ports[-1]["shapes"].append((layer, low, high))
            at += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            point = read_point(path, number, tokens, at + 2)
            orient = tokens[at + 6] if at + 6 < len(tokens) else ""
            if orient not in ORIENTATIONS:
                raise InputError(f"{path}:{number}: pin {name}: orientation '{orient}' is not a DEF orientation")
            ports[-1]["place"] = (point, orient)
            at += 7
        else:
            raise InputError(f"{path}:{number}: pin {name}: unparsed '+ {key}'")
    shapes = []
    for port in ports:
        if not port["shapes"]:
            raise InputError(f"{path}:{number}: pin {name} has a port without shapes")
        if port["place"] is None:
            raise InputError(f"{path}:{number}: pin {name} is not placed")
        (px, py), orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = [x + px for x, _ in corners]
            ys = [y + py for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, {"use": use, "shapes": sorted(shapes)}


def read_lef(path, design, dbu):
    """Size and pins of one macro of a LEF abstract, in database units."""
    if not os.path.isfile(path):
        raise InputError(f"no abstract {path}")
    with open(path) as text:
        lines = text.read().splitlines()
    size = None
    pins = {}
    found = False
    at = 0
    while at < len(lines):
        words = lines[at].split()
        at += 1
        if words[:2] != ["MACRO", design]:
            continue
        found = True
        while at < len(lines):
            words = lines[at].split()
            at += 1
            if not words:
                continue
            if words[:2] == ["END", design]:
                break
            if words[0] == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "ORIGIN":
                if [float(words[1]), float(words[2])] != [0.0, 0.0]:
                    raise InputError(f"{path}:{at}: macro origin {words[1]} {words[2]} is not handled")
            elif words[0] == "PIN":
                name = words[1]
                at, pin = read_lef_pin(path, lines, at, name, dbu)
                if name in pins:
                    raise InputError(f"{path}:{at}: pin {name} is given twice")
                pins[name] = pin
            elif words[0] == "OBS":
                while at < len(lines) and lines[at].split() != ["END"]:
                    at += 1
                at += 1
            elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            else:
                raise InputError(f"{path}:{at}: unparsed line in macro {design}: {lines[at - 1].strip()}")
        break
    if not found:
        raise InputError(f"{path} has no macro {design}")
    if size is None:
        raise InputError(f"{path}: macro {design} has no SIZE")
    return {"size": size, "pins": pins}


def read_lef_pin(path, lines, at, name, dbu):
    use = "SIGNAL"
    shapes = []
    layer = None
    in_port = False
    while at < len(lines):
        words = lines[at].replace(";", " ; ").split()
        at += 1
        if not words:
            continue
        if words[:2] == ["END", name]:
            return at, {"use": use, "shapes": sorted(shapes)}
        key = words[0]
        if in_port:
            if key == "END":
                in_port = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise InputError(f"{path}:{at}: pin {name}: unparsed rectangle {lines[at - 1].strip()}")
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key != "CLASS":
                raise InputError(f"{path}:{at}: pin {name}: unparsed port line {lines[at - 1].strip()}")
        elif key == "PORT":
            in_port = True
            layer = None
        elif key == "USE":
            use = words[1]
        elif key in ("DIRECTION", "SHAPE") or key.startswith("ANTENNA"):
            pass
        else:
            raise InputError(f"{path}:{at}: pin {name}: unparsed line {lines[at - 1].strip()}")
    raise InputError(f"{path}: pin {name} is not ended")


def compare(layout, abstract):
    """Every difference between the layout's pins and the abstract's."""
    dbu = layout["dbu"]
    dx, dy, _, _ = layout["die"]
    die_size = (layout["die"][2] - dx, layout["die"][3] - dy)
    found = []
    if abstract["size"] != die_size:
        found.append(f"size: LEF {um(abstract['size'][0], dbu)} x {um(abstract['size'][1], dbu)} um, "
                     f"layout {um(die_size[0], dbu)} x {um(die_size[1], dbu)} um")
    for name in sorted(set(layout["pins"]) | set(abstract["pins"])):
        if name not in abstract["pins"]:
            found.append(f"{name}: in the layout, not in the LEF")
            continue
        if name not in layout["pins"]:
            found.append(f"{name}: in the LEF, not in the layout")
            continue
        drawn = sorted((layer, x1 - dx, y1 - dy, x2 - dx, y2 - dy)
                       for layer, x1, y1, x2, y2 in layout["pins"][name]["shapes"])
        listed = abstract["pins"][name]["shapes"]
        if drawn != listed:
            found.append(f"{name}: LEF {describe(listed, dbu)}, layout {describe(drawn, dbu)}")
    return found


def describe(shapes, dbu):
    return "; ".join(f"{layer} ({um(x1, dbu)} {um(y1, dbu)} {um(x2, dbu)} {um(y2, dbu)})"
                     for layer, x1, y1, x2, y2 in shapes) or "no shapes"


def edge_pins(layout):
    """Signal pins by edge, each with its offset, extent along the edge and depth."""
    x0, y0, x1, y1 = layout["die"]
    edges = defaultdict(list)
    problems = []
    for name, pin in layout["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{name}: {len(pin['shapes'])} shapes, a signal pin must have one")
            continue
        layer, left, bottom, right, top = pin["shapes"][0]
        touches = [edge for edge, hit in (("west", left == x0), ("east", right == x1),
                                          ("south", bottom == y0), ("north", top == y1)) if hit]
        if len(touches) != 1:
            problems.append(f"{name}: touches {' and '.join(touches) or 'no edge'} of the die")
            continue
        edge = touches[0]
        if edge in ("west", "east"):
            entry = (bottom + top - 2 * y0, top - bottom, right - left)
        else:
            entry = (left + right - 2 * x0, right - left, top - bottom)
        centre2, width, depth = entry
        edges[edge].append({"name": name, "centre2": centre2, "layer": layer, "width": width, "depth": depth})
    for pins in edges.values():
        pins.sort(key=lambda pin: (pin["centre2"], pin["name"]))
    return edges, problems


def chain_partners(edges):
    """The east or west partner of every chain pin, and the pins that have none where they should."""
    placed = {pin["name"]: (edge, pin) for edge, pins in edges.items() for pin in pins}
    partners = {}
    problems = []
    opposite = {"west": "east", "east": "west"}
    for edge in ("west", "east"):
        for pin in edges.get(edge, []):
            for own, other in CHAIN_PAIRS:
                if not pin["name"].startswith(own):
                    continue
                partner = other + pin["name"][len(own):]
                if partner not in placed or placed[partner][0] != opposite[edge]:
                    problems.append(f"{pin['name']}: no partner {partner} on the {opposite[edge]} edge")
                    continue
                match = placed[partner][1]
                if (match["centre2"], match["layer"], match["width"]) != (pin["centre2"], pin["layer"], pin["width"]):
                    problems.append(f"{pin['name']}: partner {partner} differs in offset, layer or width")
                partners[pin["name"]] = partner
    return partners, problems


def supply_straps(layout):
    """Straps of each supply pin and layer, with their count, widths, pitches and spans."""
    x0, y0 = layout["die"][:2]
    rows = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        by_layer = defaultdict(list)
        for layer, left, bottom, right, top in pin["shapes"]:
            by_layer[layer].append((left - x0, bottom - y0, right - x0, top - y0))
        for layer, boxes in sorted(by_layer.items()):
            boxes.sort()
            widths = sorted({min(right - left, top - bottom) for left, bottom, right, top in boxes})
            vertical = all(top - bottom >= right - left for left, bottom, right, top in boxes)
            starts = sorted(left if vertical else bottom for left, bottom, _, _ in boxes)
            pitches = sorted({b - a for a, b in zip(starts, starts[1:])})
            if vertical:
                centres = [(left + right) / 2 for left, _, right, _ in boxes]
                extent = (min(box[1] for box in boxes), max(box[3] for box in boxes))
            else:
                centres = [(bottom + top) / 2 for _, bottom, _, top in boxes]
                extent = (min(box[0] for box in boxes), max(box[2] for box in boxes))
            rows.append({"net": name, "layer": layer, "count": len(boxes), "widths": widths,
                         "pitches": pitches, "vertical": vertical,
                         "centres": (min(centres), max(centres)), "extent": extent})
    return rows


def table(headers, rows):
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def join_values(values, dbu):
    return ", ".join(um(value, dbu) for value in values)


def paragraph(text):
    return textwrap.fill(text, width=84).splitlines() + [""]


def document(layout, edges, partners, supplies, script):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    design = layout["design"]
    signal_count = sum(len(pins) for pins in edges.values())
    supply_names = " and ".join(f"``{net}``" for net in dict.fromkeys(row["net"] for row in supplies)) or "none"
    title = "Engine pin order"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(
        f"This page is generated by ``{script}`` from the final layout of ``{design}``, after "
        "the script has checked every pin against the engine's LEF abstract. Run ``make "
        "pin-order`` to write it again after a layout change, and do not edit it by hand.")
    lines += paragraph(
        f"``{design}`` is {um(x1 - x0, dbu)} x {um(y1 - y0, dbu)} um. Its {signal_count:,} signal pins "
        f"lie on the four edges of the die, and the supply pins ({supply_names}) are straps over "
        "the whole engine. An offset is the centre of a pin along its edge, in um from the "
        "south-west corner of the die, so it is a y coordinate on the west and east edges and an "
        "x coordinate on the south and north edges. The width is the pin's extent along the edge "
        "and the depth its extent into the die.")
    lines += ["Edges", "-----", ""]
    summary = []
    for edge in EDGES:
        pins = edges.get(edge, [])
        if not pins:
            continue
        summary.append([
            edge.capitalize(), f"{len(pins):,}",
            ", ".join(sorted({pin["layer"] for pin in pins})),
            join_values(sorted({pin["width"] for pin in pins}), dbu),
            join_values(sorted({pin["depth"] for pin in pins}), dbu),
            f"{pins[0]['centre2'] / 2 / dbu:.3f} to {pins[-1]['centre2'] / 2 / dbu:.3f}",
        ])
    lines += table(["Edge", "Pins", "Layer", "Width (um)", "Depth (um)", "Offsets (um)"], summary)
    lines += [""]
    lines += paragraph(
        "Every ``act_in_*`` pin on the west edge has its ``act_out_*`` partner on the east edge "
        "at the same offset, on the same layer and with the same width, so that abutted engines "
        "connect without routing.")
    lines += ["Supply pins", "-----------", ""]
    supply_rows = []
    for row in supplies:
        supply_rows.append([
            f"``{row['net']}``", row["layer"], str(row["count"]),
            "north-south" if row["vertical"] else "east-west",
            join_values(row["widths"], dbu), join_values(row["pitches"], dbu) or "none",
            f"{um(row['centres'][0], dbu)} to {um(row['centres'][1], dbu)}",
            f"{um(row['extent'][0], dbu)} to {um(row['extent'][1], dbu)}",
        ])
    lines += table(["Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)", "Centres (um)",
                    "Extent (um)"], supply_rows)
    lines += [""]
    lines += paragraph(
        "The centres are x coordinates for north-south straps and y coordinates for east-west "
        "straps, and the extent is the span of the straps along their direction.")
    for edge in EDGES:
        pins = edges.get(edge, [])
        if not pins:
            continue
        heading = EDGE_TITLES[edge]
        lines += [heading, "-" * len(heading), ""]
        chain = edge in ("west", "east")
        headers = ["Pin", "Offset (um)", "Layer", "Width (um)"] + (["Partner"] if chain else [])
        rows = []
        for pin in pins:
            row = [f"``{pin['name']}``", f"{pin['centre2'] / 2 / dbu:.3f}", pin["layer"], um(pin["width"], dbu)]
            if chain:
                row.append(f"``{partners[pin['name']]}``" if pin["name"] in partners else "")
            rows.append(row)
        lines += table(headers, rows) + [""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the engine's pin order from its final DEF, "
                                                 "after checking the pins against its LEF abstract.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the engine")
    parser.add_argument("--lef", required=True, help="LEF abstract of the engine")
    parser.add_argument("--out", required=True, help="reStructuredText page to write")
    args = parser.parse_args()
    try:
        progress(f"reading {args.def_file}")
        layout = read_def(args.def_file)
        progress(f"reading {args.lef}")
        abstract = read_lef(args.lef, layout["design"], layout["dbu"])
        differences = compare(layout, abstract)
        for line in differences:
            print(f"pin_order: FAIL {line}", flush=True)
        if differences:
            progress(f"{len(differences)} pin(s) differ between the LEF and the layout")
            return 1
        progress(f"{len(layout['pins'])} pins match the LEF")
        edges, problems = edge_pins(layout)
        partners, chain_problems = chain_partners(edges)
        problems += chain_problems
        for line in problems:
            print(f"pin_order: FAIL {line}", flush=True)
        if problems:
            return 1
        progress(f"{len(partners)} chain pins paired, "
                 + ", ".join(f"{edge} {len(edges.get(edge, []))}" for edge in EDGES))
        text = document(layout, edges, partners, supply_straps(layout), "scripts/pin_order.py")
    except (InputError, ValueError) as error:
        print(f"pin_order: FAIL input: {error}", flush=True)
        return 2
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    with open(args.out + ".tmp", "w") as out:
        out.write(text)
    os.replace(args.out + ".tmp", args.out)
    progress(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
