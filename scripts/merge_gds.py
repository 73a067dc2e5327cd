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

    # Fill the masters from the cell libraries
    for path in args.cells:
        print(f"gds: cells from {path}")
        layout.read(path)

    # Replace each hardened block, standard cells and all, by its own GDS
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.macro:
        print(f"gds: block from {path}")
        layout.read(path, overwrite)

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
