#!/usr/bin/env python3
"""Final GDS of a block"""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"gds: {message}")


def placed_cells(layout, top):
    """Every cell under top, top itself left out."""
    found = set()
    for index in layout.cell(top).each_child_cell():
        found.add(index)
        found |= placed_cells(layout, index)
    return found


def fixed_vias(def_file):
    """The DEF's own vias given as rectangles: {name: [(layer, x0, y0, x1, y1)]} in microns."""
    units = None
    vias = {}
    inside = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "VIAS":
                inside = True
            elif words[:2] == ["END", "VIAS"]:
                break
            elif inside and words[0] == "-" and "RECT" in words:
                rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                vias[words[1]] = [(layer, *(int(value) / units for value in corners)) for layer, *corners in rects]
    if units is None:
        fail(f"no UNITS line in {def_file}")
    return vias


def layer_numbers(tech_file):
    """Layer name to (layer, datatype), from the technology's LEF/DEF layer map."""
    with open(tech_file) as text:
        pairs = re.findall(r"'(\w+) : (\d+)/(\d+)'", text.read())
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="GDS of a hardened block, which replaces its cell")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs = [args.def_file, args.tech] + args.lef + args.cells + args.macro
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {missing}")

    # Read the design with empty cells in place of every master
    # The LEF paths are made absolute, because the reader otherwise takes them
    # from the DEF's folder and drops the vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gave {len(tops)} top cells")
    top = tops[0]
    print(f"gds: {top.name} holds {len(placed_cells(layout, top.cell_index()))} masters")

    # Draw the DEF's own vias from their rectangles as the DEF gives them
    numbers = layer_numbers(args.tech)
    redrawn = 0
    for name, rects in fixed_vias(args.def_file).items():
        cell = layout.cell("VIA_" + name)
        if cell is None:
            continue
        cell.clear()
        for layer, x0, y0, x1, y1 in rects:
            if layer not in numbers:
                fail(f"via {name}: no GDS layer for {layer}")
            index = layout.layer(*numbers[layer])
            cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))
        redrawn += 1
    print(f"gds: {redrawn} vias redrawn from the DEF")

    # Fill the masters from the cell libraries
    for path in args.cells:
        print(f"gds: cells from {path}")
        layout.read(path)

    # Replace each hardened block, standard cells and all, by its own GDS
    # Every cell below the block's top takes the block's name as a prefix,
    # because a block's own vias can share a name with the top's and differ in
    # shape (the tile's VIA45_1_2_58_58 is not the engine's).
    for path in args.macro:
        print(f"gds: block from {path}")
        block = db.Layout()
        block.read(path)
        block_tops = block.top_cells()
        if len(block_tops) != 1:
            fail(f"{path} has {len(block_tops)} top cells")
        block_top = block_tops[0]
        for cell in block.each_cell():
            if cell.cell_index() != block_top.cell_index():
                cell.name = f"{block_top.name}_{cell.name}"
        target = layout.cell(block_top.name)
        if target is None:
            fail(f"the design places no {block_top.name}")
        target.clear()
        target.ghost_cell = False
        target.copy_tree(block_top)

    # Drop the library cells that the design does not place
    used = placed_cells(layout, top.cell_index())
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Check that every placed master has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).bbox().empty() or layout.cell(index).is_ghost_cell())
    blocked = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in blocked:
            print(f"gds: {name} has no layout and stays an empty cell")
    if blocked:
        fail(f"no layout for {', '.join(blocked[:10])}")

    # Write the merged layout
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".tmp"
    layout.write(temporary, save)
    os.replace(temporary, args.out)
    print(f"gds: wrote {args.out}, top cell {top.name}, {len(used)} masters")


if __name__ == "__main__":
    main()
