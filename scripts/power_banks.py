#!/usr/bin/env python3
"""Register bank load shares."""

import argparse
import collections
import csv
import re
import sys


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--raw", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    try:
        rows = list(csv.DictReader(open(args.raw)))
    except OSError as error:
        sys.exit("power: FAIL no bank counts: %s" % error)
    if not rows:
        sys.exit("power: FAIL no bank counts in %s" % args.raw)
    cycles = {int(r["cycles"]) for r in rows}
    if len(cycles) != 1 or 0 in cycles:
        sys.exit("power: FAIL bank counts over %s cycles" % sorted(cycles))
    cycles = cycles.pop()

    engine, groupbus = [], []
    tile = collections.defaultdict(list)
    tile_flops = {}
    for r in rows:
        share = int(r["load_cycles"]) / cycles
        if r["level"] == "engine":
            engine.append((r["bank"], int(r["flops"]), share))
        elif r["level"] == "groupbus":
            groupbus.append((r["bank"], share))
        elif r["level"] == "tile":
            kind = re.sub(r" \(u_tile_\d+( lane \d)?\)$", "", r["bank"])
            tile[kind].append(share)
            tile_flops[kind] = int(r["flops"])
        else:
            sys.exit("power: FAIL unknown level %s" % r["level"])
    if len(groupbus) != 17 or not engine or not tile:
        sys.exit("power: FAIL bank counts incomplete (%d engine, %d tile kinds, %d group bus rows)"
                 % (len(engine), len(tile), len(groupbus)))

    with open(args.out + "/banks.csv", "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["level", "bank", "flops_each", "copies", "load_share_mean", "load_share_min", "load_share_max"])
        for bank, flops, share in sorted(engine):
            w.writerow(["engine", bank, flops, 1, "%.4f" % share, "%.4f" % share, "%.4f" % share])
        for kind in sorted(tile):
            s = tile[kind]
            w.writerow(["tile", kind, tile_flops[kind], len(s), "%.4f" % (sum(s) / len(s)), "%.4f" % min(s), "%.4f" % max(s)])
    with open(args.out + "/groupbus.csv", "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["copy", "share"])
        def key(item):
            m = re.match(r"tile (\d+)", item[0])
            return int(m.group(1)) if m else 99
        for bank, share in sorted(groupbus, key=key):
            w.writerow([bank, "%.4f" % share])

    per_tile = [s for b, s in groupbus if b.startswith("tile ")]
    any_valid = [s for b, s in groupbus if b == "any valid group"][0]
    lines = ["bank load shares over %d cycles of the RTL workload (rst_n high)" % cycles]
    for bank, flops, share in sorted(engine):
        lines.append("engine %s (%d flops): %.1f%%" % (bank, flops, 100 * share))
    for kind in sorted(tile):
        s = tile[kind]
        lines.append("tile %s (%d flops, %d copies): mean %.1f%%, %.1f%% to %.1f%%"
                     % (kind, tile_flops[kind], len(s), 100 * sum(s) / len(s), 100 * min(s), 100 * max(s)))
    lines.append("group bus: any valid group %.1f%% of cycles; a group for the copy's own tile %.1f%% on average (%.1f%% to %.1f%%)"
                 % (100 * any_valid, 100 * sum(per_tile) / len(per_tile), 100 * min(per_tile), 100 * max(per_tile)))
    with open(args.out + "/banks_summary.txt", "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("power: banks PASS")


if __name__ == "__main__":
    main()
