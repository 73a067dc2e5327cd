#!/usr/bin/env python3
# Worst model error of each arc class, before and after

import argparse
import csv
import sys

KINDS = ["setup", "hold", "output_max", "output_min", "clock_max", "clock_min"]
NAMES = {"setup": "setup", "hold": "hold", "output_max": "clock to output, late",
         "output_min": "clock to output, early", "clock_max": "clock latency, late",
         "clock_min": "clock latency, early"}


def worst(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise ValueError(f"{path} holds no arcs")
        for row in rows:
            kind = row["kind"]
            if kind not in KINDS:
                raise ValueError(f"{path}: unknown arc class {kind}")
            difference = float(row["difference"])
            label = f"{row['port']} {row['edge']}, {row['slew']} ps"
            if kind not in found or abs(difference) > abs(found[kind][0]):
                found[kind] = (difference, label)
    missing = [kind for kind in KINDS if kind not in found]
    if missing:
        raise ValueError(f"no {', '.join(missing)} arcs in {' '.join(paths)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "BEFORE", "AFTER"), required=True,
                        help="corner, then comma-separated reports of the old and the new model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["corner,class,before_ps,before_arc,after_ps,after_arc"]
    try:
        for corner, before, after in args.corner:
            old = worst(before.split(","))
            new = worst(after.split(","))
            for kind in KINDS:
                lines.append(f"{corner},{NAMES[kind]},{old[kind][0]:+.2f},{old[kind][1]},"
                             f"{new[kind][0]:+.2f},{new[kind][1]}")
                print(f"models: {corner} {NAMES[kind]}: {old[kind][0]:+.2f} -> {new[kind][0]:+.2f} ps")
    except (OSError, KeyError, ValueError) as error:
        print(f"models: FAIL {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"models: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
