#!/usr/bin/env python3
# ASAP7 simulation cell models for the L and SL flavours

import argparse
import os
import re
import sys

MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
FLAVOURS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models under L and SL names.")
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--skip", action="append", default=[], help="a cell that a project model replaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for name in MODEL_FILES:
        path = os.path.join(args.models, name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"cell models: FAIL cannot read {path}: {error}", flush=True)
            return 1
        found = 0
        for match in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            kind, cell, body = match.group(1), match.group(2), match.group(0)
            found += 1
            if kind == "primitive":
                primitives.setdefault(cell, body)
                continue
            if not cell.endswith("_ASAP7_75t_R"):
                print(f"cell models: FAIL {path}: unexpected module {cell}", flush=True)
                return 1
            for flavour in FLAVOURS:
                renamed = cell[:-1] + flavour
                if renamed not in args.skip:
                    modules.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        if not found:
            print(f"cell models: FAIL {path} holds no module", flush=True)
            return 1

    # Keep every UDP once, since each kit file repeats them
    with open(args.out + ".tmp", "w") as handle:
        handle.write("`timescale 1ns/1ps\n`celldefine\n")
        handle.write("\n\n".join(list(primitives.values()) + modules))
        handle.write("\n`endcelldefine\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"cell models: {len(modules)} cells, {len(primitives)} primitives in {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
