#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--routed", action="store_true", help="draw the upper metal layers too")
    args = parser.parse_args()

    # Read the placement with cell and macro outlines only
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    # Give absolute paths, since the reader takes LEF paths from the DEF's folder
    missing = [path for path in args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit(f"picture: missing LEF {missing}")
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.produce_cell_outlines = True
    for name in ("placement_blockages", "routing", "special_routing", "obstructions", "pins", "lef_pins"):
        setattr(lefdef, "produce_" + name, args.routed and name in ("routing", "special_routing"))

    print(f"picture: reading {args.def_file}")
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.add_missing_layers()

    # Show the cells' outlines one level down only, so that the spine's
    # standard cells do not hide its wires
    if args.routed:
        view.min_hier_levels = 0
        view.max_hier_levels = 1

    # Draw the outlines alone, as frames on white
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    # Metals from M4 up get a colour each, the supply layers the palest
    metal_colours = {"M4": 0xD9A441, "M5": 0x4E9A4E, "M6": 0xB04A8C, "M7": 0x3C78C8}
    layout = view.active_cellview().layout()
    for layer in view.each_layer():
        name = layout.get_info(layer.layer_index()).name if layer.layer_index() >= 0 else ""
        if args.routed and name in metal_colours:
            layer.visible = True
            layer.fill_color = layer.frame_color = metal_colours[name]
            layer.dither_pattern = 0
            continue
        layer.visible = layer.source.startswith("OUTLINE")
        layer.dither_pattern = 1
        layer.frame_color = 0x1F4E8C
        layer.width = 1

    # Keep the die's aspect ratio
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_fit()
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
