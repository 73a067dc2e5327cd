#!/usr/bin/env python3
"""Layout picture"""

import argparse
import collections
import fnmatch
import io
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Cell classes in drawing order, with legend label, fill and frame
CLASSES = {
    "tile": ("tiles", 0xE4EBF3, 0x1F4E8C),
    "sram": ("SRAM macros", 0xF3D6A4, 0x9A5B1E),
    "fill": ("fill, tap, decap", 0xFFFFFF, 0xD0D0D0),
    "misc": ("ports, ties, reset", 0xA8A8A8, 0xA8A8A8),
    "dispatch": ("dispatcher", 0x4E79A7, 0x4E79A7),
    "tracker": ("tracker", 0x59A14F, 0x59A14F),
    "collect": ("collection stages", 0xF28E2B, 0xF28E2B),
    "block": ("block stage", 0xB07AA1, 0xB07AA1),
    "chain": ("activation chain", 0x8C6D4F, 0x8C6D4F),
    "clock": ("clock tree", 0x202020, 0x202020),
    "bus_west": ("group bus west", 0xE0142C, 0xE0142C),
    "bus_east": ("group bus east", 0x00B4D8, 0x00B4D8),
    "highlight": ("highlighted cells", 0xFF00C8, 0xE000B0),
}
UNIT_PREFIXES = (
    ("u_dispatch.", "dispatch"),
    ("u_tracker.", "tracker"),
    ("g_column[", "collect"),
    ("u_block_stage.", "block"),
    ("u_chain.", "chain"),
    ("u_reset_sync.", "misc"),
)
PROPAGATED_UNITS = ("dispatch", "tracker", "collect", "block", "chain")
FILL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
PORT_NAME = re.compile(r"(input|output)\d+$|u_tile_\d+_\d+$")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB)")
FLOP_MASTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")
TILE_MASTER = "sae_tile"

# Wires of highlighted nets, one colour a metal
METAL_COLOURS = {
    "M1": 0x404040, "M2": 0x0030A0, "M3": 0x00703A, "M4": 0xC00000,
    "M5": 0x6A0DAD, "M6": 0x7A3C00, "M7": 0x007C80, "M8": 0x000000, "M9": 0x000000,
}
SCAN_AND_CLOCK_PINS = {"SI", "SE", "CLK"}
MAX_PROPAGATION_PINS = 16
BUS_WIRE_LAYER = "M6"
BUS_WIRE_TINT = 0.6
TINTED_IN_CLOSE_UP = ("misc", "dispatch", "tracker", "collect", "block", "chain", "clock",
                      "bus_west", "bus_east")
CLOSE_UP_TINT = 0.6
CLOSE_UP_FRAME_TINT = 0.25
FRAME_PIXELS = {"tile": 2, "sram": 2, "highlight": 3}
LEGEND_PIXELS = 12
TILE_NAME_PIXELS = 12
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_OPTIONS = {"SHAPE", "MASK", "STYLE"}


def log(message):
    print(f"picture: {message}", flush=True)


class Macro:
    def __init__(self):
        self.size = (0.0, 0.0)
        self.block = False
        self.outputs = set()


def read_lefs(paths):
    macros = {}
    widths = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            layer = None
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = macros.setdefault(words[1], Macro())
                    layer = None
                elif keyword == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif keyword in ("SITE", "VIA", "VIARULE") and words[-1] != ";":
                    macro = layer = None
                elif keyword == "WIDTH" and layer is not None and layer not in widths:
                    widths[layer] = float(words[1])
                elif macro is None:
                    continue
                elif keyword == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif keyword == "CLASS":
                    macro.block = words[1] == "BLOCK"
                elif keyword == "PIN":
                    pin = words[1]
                elif keyword == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro.outputs.add(pin)
    return macros, widths


class Net:
    __slots__ = ("name", "pins", "first", "last")

    def __init__(self, name, first):
        self.name = name
        self.pins = []
        self.first = first
        self.last = first


class Design:
    def __init__(self):
        self.units = 1000
        self.die = db.Box()
        self.components = {}
        self.regions = {}
        self.groups = {}
        self.nets = []
        self.data = b""


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            yield words


def read_def(path):
    with open(path, "rb") as handle:
        data = handle.read()
    design = Design()
    design.data = data

    # Find the sections, and each net's pins and routing
    sections = {}
    start = None
    net = None
    in_header = False
    offset = 0
    for line in io.BytesIO(data):
        position = offset
        offset += len(line)
        if start == "NETS" and line.startswith(b"    - "):
            if net is not None:
                net.last = position
            words = line.decode().split()
            net = Net(unescape(words[1]), position)
            design.nets.append(net)
            in_header = read_pins(net, words[2:])
            continue
        if in_header:
            in_header = read_pins(net, line.decode().split())
            continue
        if line[:1] in (b" ", b"\n", b""):
            continue
        words = line.decode().split()
        if words[0] == "END" and len(words) > 1 and words[1] == start:
            sections[start] = (section_start, position)
            if net is not None:
                net.last = position
                net = None
            start = None
        elif words[0] in ("COMPONENTS", "NETS", "REGIONS", "GROUPS"):
            start = words[0]
            section_start = offset
        elif words[0] == "UNITS":
            design.units = int(words[3])
        elif words[0] == "DIEAREA":
            design.die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))

    # Collect placed components
    first, last = sections.get("COMPONENTS", (0, 0))
    for words in statements(data[first:last].decode()):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                design.components[unescape(words[1])] = (words[2], x, y, orient)
                break

    # Collect regions and groups
    first, last = sections.get("REGIONS", (0, 0))
    for words in statements(data[first:last].decode()):
        numbers = [int(word) for word in words[2:] if word.lstrip("-").isdigit()]
        design.regions[words[1]] = db.Box(*numbers[:4])
    first, last = sections.get("GROUPS", (0, 0))
    for words in statements(data[first:last].decode()):
        end = words.index("+") if "+" in words else len(words)
        region = words[end + 2] if end + 2 < len(words) and words[end + 1] == "REGION" else None
        design.groups[words[1]] = ([unescape(word) for word in words[2:end]], region)
    return design


def read_pins(net, words):
    """Add the net's (component, pin) pairs and tell whether the pin list goes on."""
    position = 0
    while position < len(words):
        word = words[position]
        if word == "(" and position + 2 < len(words):
            if words[position + 1] != "PIN":
                net.pins.append((unescape(words[position + 1]), words[position + 2]))
            position += 4
        elif word in ("+", ";"):
            return False
        else:
            position += 1
    return True


def net_shapes(design, net, widths):
    """Yield (layer, box) for each wire and patch of the net's routing."""
    words = design.data[net.first:net.last].decode().split()
    layer = None
    half = 0
    previous = None
    position = 0
    while position < len(words):
        word = words[position]
        if word == "+" and position + 1 < len(words) and words[position + 1] in ROUTE_OPTIONS:
            position += 3
        elif word == "+":
            keyword = words[position + 1] if position + 1 < len(words) else ""
            layer = words[position + 2] if keyword in ROUTE_KEYWORDS else None
            half = round(widths.get(layer, 0.0) * design.units / 2)
            previous = None
            position += 3 if layer else 2
        elif word == "NEW":
            layer = words[position + 1]
            half = round(widths.get(layer, 0.0) * design.units / 2)
            previous = None
            position += 2
        elif layer is None:
            position += 1
        elif word == "(":
            x = previous[0] if words[position + 1] == "*" else int(words[position + 1])
            y = previous[1] if words[position + 2] == "*" else int(words[position + 2])
            if previous is not None:
                yield layer, db.Box(min(x, previous[0]) - half, min(y, previous[1]) - half,
                                    max(x, previous[0]) + half, max(y, previous[1]) + half)
            previous = (x, y)
            position = words.index(")", position) + 1
        elif word == "RECT" and previous is not None:
            left, bottom, right, top = (int(value) for value in words[position + 2:position + 6])
            yield layer, db.Box(previous[0] + left, previous[1] + bottom,
                                previous[0] + right, previous[1] + top)
            position += 7
        else:
            position += 1


def placed_box(macros, design, master, x, y, orient):
    width, height = macros[master].size if master in macros else (0.0, 0.0)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * design.units), y + round(height * design.units))


def classify(design, macros):
    """Give every component a class, spreading the units over unnamed logic."""
    classes = {}
    group_side = {}
    die_centre = design.die.center().x
    for members, region in design.groups.values():
        box = design.regions.get(region)
        if box is None:
            continue
        side = "bus_west" if box.center().x < die_centre else "bus_east"
        for member in members:
            group_side[member] = side

    # Classify by master and name
    seeds = []
    for name, (master, _, _, _) in design.components.items():
        macro = macros.get(master)
        unit = None
        if macro is not None and macro.block:
            unit = "tile" if master == TILE_MASTER else "sram"
        elif FILL_MASTER.match(master):
            unit = "fill"
        elif name in group_side:
            unit = group_side[name]
            seeds.append((name, "dispatch"))
        else:
            for prefix, prefix_unit in UNIT_PREFIXES:
                if name.startswith(prefix):
                    unit = prefix_unit
                    break
            if unit is None and "clk" in name:
                unit = "clock"
            elif unit is None and (PORT_NAME.match(name) or master.startswith("TIE")):
                unit = "misc"
            if unit in PROPAGATED_UNITS:
                seeds.append((name, unit))
        classes[name] = unit

    # Spread units breadth first over nets, skipping scan, clock and wide nets.
    # Most spine cells are synthesized logic or repeaters without a unit in
    # their names, so each takes the unit of the nearest named cell.
    nets_of = collections.defaultdict(list)
    for net in design.nets:
        if len(net.pins) > MAX_PROPAGATION_PINS:
            continue
        for component, pin in net.pins:
            if pin not in SCAN_AND_CLOCK_PINS:
                nets_of[component].append(net)
    reached = dict(seeds)
    queue = collections.deque(seeds)
    while queue:
        name, unit = queue.popleft()
        for net in nets_of.get(name, ()):
            for other, pin in net.pins:
                if pin in SCAN_AND_CLOCK_PINS or other in reached or classes.get(other, "") is not None:
                    continue
                reached[other] = unit
                queue.append((other, unit))
    spread = 0
    for name, unit in classes.items():
        if unit is None:
            classes[name] = reached.get(name, "misc")
            spread += name in reached
    log(f"{spread} unnamed cells take the unit of the nearest named cell")
    return classes, group_side


def bus_nets(design, macros, classes, group_side):
    """Follow the group bus from its registers through repeaters, by side."""
    outputs = collections.defaultdict(list)
    for net in design.nets:
        for component, pin in net.pins:
            master = design.components.get(component, ("",))[0]
            if master in macros and pin in macros[master].outputs:
                outputs[component].append(net)

    # Start at the bus registers and stop at the clock tree
    sides = {}
    visited = set(group_side)
    queue = collections.deque((name, side) for name, side in group_side.items()
                              if FLOP_MASTER.match(design.components[name][0]))
    while queue:
        name, side = queue.popleft()
        for net in outputs.get(name, ()):
            sides.setdefault(net.name, (net, side))
            for other, _ in net.pins:
                master = design.components.get(other, ("",))[0]
                if other in visited or classes.get(other) == "clock" or not BUFFER_MASTER.match(master):
                    continue
                visited.add(other)
                queue.append((other, side))
    return list(sides.values())


class Picture:
    def __init__(self, design, scale):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.units
        self.top = self.layout.create_cell("picture")
        self.scale = scale
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame, label=None, hollow=False, width=1, rank=0):
        number = len(self.styles) + 1
        shapes = self.top.shapes(self.layout.layer(number, 0))
        self.styles.append((number, fill, frame, hollow, width, label, shapes, rank))
        return shapes

    def text_region(self, text, pixels):
        return self.text.text(text, self.layout.dbu, pixels * self.scale * self.layout.dbu)

    def legend(self):
        entries = [(rank, number, label, fill, frame, shapes.size())
                   for number, fill, frame, _, _, label, shapes, rank in self.styles
                   if label and not shapes.is_empty()]
        return [entry[2:] for entry in sorted(entries)]

    def render(self, path, box, width, height):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, line_width, _, _, _ in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.max_hier()
        target = box.to_dtype(self.layout.dbu)
        view.zoom_box(target)

        # Render without oversampling, since blended sub-pixel cells would double the file size
        view.save_image_with_options(path, width, height, 0, 1, 0, target, False)


def draw_legend(picture, entries, left, top, right):
    """Draw swatches and labels in rows under the picture and return the bottom edge."""
    text = picture.layer(0x303030, 0x303030)
    size = round(LEGEND_PIXELS * picture.scale)
    labels = [picture.text_region(label, LEGEND_PIXELS) for label, _, _, _ in entries]
    pitch_x = round(max(label.bbox().width() for label in labels) + 3 * size)
    columns = max(1, (right - left) // pitch_x)
    pitch_x = (right - left) // columns
    pitch_y = round(size * 1.7)
    for index, ((_, fill, frame, _), label) in enumerate(zip(entries, labels)):
        x = left + (index % columns) * pitch_x
        y = top - (index // columns + 1) * pitch_y
        picture.layer(fill, frame).insert(db.Box(x, y, x + size, y + size))
        text.insert(label.moved(x + round(size * 1.5), y))
    rows = (len(entries) + columns - 1) // columns
    return top - rows * pitch_y - pitch_y // 2


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--routed", action="store_true", help="draw the group bus's M6 wires")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw this part of the die (um) with every cell outlined")
    parser.add_argument("--highlight", action="append", default=[], metavar="PATTERN",
                        help="mark instances whose unescaped name matches (fnmatch), with their nets")
    parser.add_argument("--fit-highlight", type=float, metavar="MARGIN",
                        help="draw the highlighted cells' bounding box plus this margin (um)")
    return parser.parse_args()


def blend(colour, share):
    """Mix a colour with white."""
    mixed = 0
    for shift in (16, 8, 0):
        channel = (colour >> shift) & 0xFF
        mixed |= round(channel + (0xFF - channel) * share) << shift
    return mixed


def main():
    args = parse_arguments()
    started = time.time()

    # Read the views
    macros, widths = read_lefs(args.lef)
    log(f"reading {args.def_file}")
    design = read_def(args.def_file)
    log(f"{len(design.components)} components, {len(design.nets)} nets ({time.time() - started:.1f} s)")
    missing = sorted({master for master, _, _, _ in design.components.values() if master not in macros})
    if missing:
        sys.exit(f"picture: no LEF for {', '.join(missing[:5])}")
    classes, group_side = classify(design, macros)
    boxes = {name: placed_box(macros, design, *place) for name, place in design.components.items()}

    # Find the highlighted cells
    highlighted = set()
    for pattern in args.highlight:
        matches = fnmatch.filter(design.components, pattern)
        if not matches:
            sys.exit(f"picture: no instance matches {pattern}")
        highlighted.update(matches)
    if highlighted:
        log(f"{len(highlighted)} highlighted cells")

    # Choose the part of the die to draw
    if args.fit_highlight is not None and highlighted:
        margin = round(args.fit_highlight * design.units)
        area = db.Box()
        for name in highlighted:
            area += boxes[name]
        area = area.enlarged(margin, margin)
    elif args.window:
        area = db.Box(*(round(value * design.units) for value in args.window))
    else:
        area = design.die
    close_up = area != design.die
    picture = Picture(design, area.width() / args.width)
    members = collections.defaultdict(list)
    for name, key in classes.items():
        if boxes[name].overlaps(area):
            members["highlight" if name in highlighted else key].append(name)

    def draw_class(key):
        label, fill, frame = CLASSES[key]
        if close_up and key in TINTED_IN_CLOSE_UP:
            fill, frame = blend(fill, CLOSE_UP_TINT), blend(frame, CLOSE_UP_FRAME_TINT)
        shapes = picture.layer(fill, frame, label, width=FRAME_PIXELS.get(key, 1))
        for name in members[key]:
            shapes.insert(boxes[name] & area)

    # Draw the die and the tiles
    picture.layer(0xFFFFFF, 0x909090, hollow=True).insert(design.die)
    draw_class("tile")

    # Draw the group bus's M6 wires under the spine's cells
    if args.routed and not close_up:
        bus = bus_nets(design, macros, classes, group_side)
        log(f"{len(bus)} group bus nets")
        wires = {}
        for side in ("bus_west", "bus_east"):
            label, colour, _ = CLASSES[side]
            tint = blend(colour, BUS_WIRE_TINT)
            wires[side] = picture.layer(tint, tint, f"{label} {BUS_WIRE_LAYER}", rank=1)
        for net, side in bus:
            for layer, box in net_shapes(design, net, widths):
                if layer == BUS_WIRE_LAYER:
                    wires[side].insert(box)

    # Name the tiles
    names = picture.layer(0x6A86A8, 0x6A86A8)
    for name in members["tile"]:
        box = boxes[name] & area
        text = picture.text_region(name, TILE_NAME_PIXELS)
        if text.bbox().width() < box.width() * 0.8 and text.bbox().height() < box.height() * 0.8:
            names.insert(text.moved(box.center().x - text.bbox().center().x,
                                    box.center().y - text.bbox().center().y))

    # Outline the group bus bands
    for _, region in design.groups.values():
        if region in design.regions:
            side = "bus_west" if design.regions[region].center().x < design.die.center().x else "bus_east"
            colour = CLASSES[side][1]
            picture.layer(colour, colour, hollow=True).insert(design.regions[region] & area)

    # Draw the cells by class
    for key in CLASSES:
        if key not in ("tile", "highlight") and (key != "fill" or close_up):
            draw_class(key)

    # Draw the highlighted nets, one colour a metal
    if highlighted:
        nets = [net for net in design.nets if any(name in highlighted for name, _ in net.pins)]
        log(f"{len(nets)} nets on highlighted cells")
        wires = collections.defaultdict(list)
        for net in nets:
            for layer, box in net_shapes(design, net, widths):
                if box.overlaps(area):
                    wires[layer].append(box & area)
        for layer in sorted(wires):
            colour = METAL_COLOURS.get(layer, 0x000000)
            shapes = picture.layer(colour, colour, f"{layer} of highlighted nets", rank=2)
            for box in wires[layer]:
                shapes.insert(box)
    draw_class("highlight")

    # List the colours and draw the legend under the picture
    for label, fill, _, count in picture.legend():
        log(f"  {label:26} #{fill:06X} {count:6} shapes")
    margin = round(4 * picture.scale)
    frame = area.enlarged(margin, margin)
    bottom = draw_legend(picture, picture.legend(), frame.left + 2 * margin, frame.bottom, frame.right)
    frame = db.Box(frame.left, bottom, frame.right, frame.top)
    height = round(args.width * frame.height() / frame.width())
    picture.render(args.out, frame, args.width, height)
    log(f"wrote {args.out} ({args.width} x {height}, {time.time() - started:.1f} s)")


if __name__ == "__main__":
    sys.exit(main())
