#!/usr/bin/env python3
# Engine abstract's M7 obstructions

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Lef, ReadError, read_text, transform_box  # noqa: E402


# Collect every M7 shape that the engine draws, its macros' included
def engine_m7_shapes(design, lef):
    shapes = [shape[2:] for shape in design.special_shapes + design.net_shapes if shape[1] == "M7"]
    for comp in design.components.values():
        macro = lef.macros.get(comp["master"])
        if macro is None or macro["class"] == "CORE":
            continue
        width, height = (round(value * design.dbu) for value in macro["size"])
        pin_shapes = [shape for pin in macro["pins"].values() for shape in pin["shapes"]]
        for layer, x1, y1, x2, y2 in pin_shapes + macro["obs"]:
            if layer != "M7":
                continue
            box = transform_box((round(x1 * design.dbu), round(y1 * design.dbu), round(x2 * design.dbu),
                                 round(y2 * design.dbu)), comp["orient"], width, height)
            shapes.append((box[0] + comp["x"], box[1] + comp["y"], box[2] + comp["x"], box[3] + comp["y"]))
    return shapes


# Merge shapes of equal width that overlap or touch along the track
def merge(shapes):
    columns = defaultdict(list)
    for x1, y1, x2, y2 in shapes:
        columns[(x1, x2)].append((y1, y2))
    merged = []
    for (x1, x2), spans in sorted(columns.items()):
        spans.sort()
        low, high = spans[0]
        for y1, y2 in spans[1:]:
            if y1 <= high:
                high = max(high, y2)
            else:
                merged.append((x1, low, x2, high))
                low, high = y1, y2
        merged.append((x1, low, x2, high))
    return merged


# Put the merged shapes in place of the abstract's M7 obstruction
def rewrite(text, rects, dbu, origin):
    obs = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obs:
        raise ReadError("the abstract has no OBS section")
    body = obs.group(2)
    layer = re.search(r"^(\s*)LAYER M7 ;\s*\n((?:\s*RECT[^\n]*\n)*)", body, re.M)
    if not layer:
        raise ReadError("the abstract has no M7 obstruction to replace")
    indent = layer.group(1) + " "
    old = len(re.findall(r"RECT", layer.group(2)))
    digits = len(str(dbu)) - 1

    def microns(value, start):
        return f"{(value - start) / dbu:.{digits}f}".rstrip("0").rstrip(".")

    lines = [f"{indent}RECT  {microns(x1, origin[0])} {microns(y1, origin[1])} "
             f"{microns(x2, origin[0])} {microns(y2, origin[1])} ;\n" for x1, y1, x2, y2 in rects]
    new_body = body[:layer.start(2)] + "".join(lines) + body[layer.end(2):]
    return text[:obs.start(2)] + new_body + text[obs.end(2):], old


def main():
    parser = argparse.ArgumentParser(description="Write the engine abstract's M7 obstructions from the layout's own M7 shapes.")
    parser.add_argument("--abstract", required=True, help="abstract LEF, rewritten in place")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology and macro LEFs")
    args = parser.parse_args()
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        print(f"abstract: reading {args.def_path}", flush=True)
        design = Def(args.def_path, lef)
        shapes = engine_m7_shapes(design, lef)
        if not shapes:
            raise ReadError(f"{args.def_path} has no M7 shape")
        rects = merge(shapes)
        text, old = rewrite(read_text(args.abstract), rects, design.dbu, design.die[:2])
    except ReadError as error:
        print(f"abstract: FAIL {error}", flush=True)
        return 1
    with open(args.abstract, "w") as handle:
        handle.write(text)
    print(f"abstract: M7 obstruction of {len(shapes)} layout shapes in {len(rects)} rectangles, "
          f"in place of {old}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
