#!/usr/bin/env python3
"""Bench cycle counts against a reference"""

import argparse
import glob
import os
import re
import sys

DONE = re.compile(r"^\[(\d+)\] test (\S+) done$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


def read_runs(folders):
    runs = {}
    for folder in folders:
        logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
        if not logs:
            sys.exit(f"cycles: FAIL no run log in {folder}")
        for path in logs:
            name = os.path.basename(os.path.dirname(path)) + "/" + os.path.basename(path)[4:-4]
            lines = open(path, errors="replace").read().splitlines()
            if "BENCH PASS" not in lines:
                sys.exit(f"cycles: FAIL {path} did not pass")
            done = [DONE.match(line) for line in lines if DONE.match(line)]
            if len(done) != 1:
                sys.exit(f"cycles: FAIL {path} has {len(done)} end lines")
            entry = {"end": done[0].group(1)}
            for line in lines:
                match = FIGURE.match(line)
                if match:
                    entry[match.group(1)] = match.group(2)
            runs[name] = entry
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", action="append", required=True, help="folder of run.*.log files")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="write the counts as a reference")
    group.add_argument("--reference", help="compare the counts with this reference")
    args = parser.parse_args()

    runs = read_runs(args.logs)
    print(f"cycles: {len(runs)} runs read")
    if args.write:
        with open(args.write, "w") as handle:
            for name in sorted(runs):
                figures = " ".join(f"{key}={value}" for key, value in sorted(runs[name].items()))
                handle.write(f"{name} {figures}\n")
        print(f"cycles: wrote {args.write}")
        return 0

    reference = {}
    for line in open(args.reference):
        if line.startswith("#") or not line.strip():
            continue
        name, *pairs = line.split()
        reference[name] = dict(pair.split("=", 1) for pair in pairs)
    failed = 0
    for name in sorted(set(reference) | set(runs)):
        if name not in runs:
            print(f"cycles: FAIL {name} missing")
            failed += 1
        elif name not in reference:
            print(f"cycles: FAIL {name} has no reference")
            failed += 1
        elif runs[name] != reference[name]:
            print(f"cycles: FAIL {name}: {runs[name]} against {reference[name]}")
            failed += 1
    if failed:
        print(f"cycles: FAIL {failed} of {len(reference)} runs differ")
        return 1
    print(f"cycles: PASS {len(runs)} runs equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
