#!/usr/bin/env python3
# Scan chain lengths against the netlist's flops

import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


def read_modules(paths):
    modules = defaultdict(Counter)
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SystemExit(f"scan check: FAIL cannot read {path}: {error}")
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            for cell, _ in INSTANCE.findall(match.group(2)):
                if cell not in KEYWORDS:
                    modules[match.group(1)][cell] += 1
    return modules


def count_flops(modules, top, scan_only, seen=()):
    if top in seen:
        raise SystemExit(f"scan check: FAIL module {top} contains itself")
    total = 0
    for cell, number in modules[top].items():
        if cell in modules:
            total += number * count_flops(modules, cell, scan_only, seen + (top,))
        elif (SCAN_FLOP if scan_only else FLOP).match(cell):
            total += number
    return total


def main():
    parser = argparse.ArgumentParser(description="Compare the chain lengths found in simulation with the netlist.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, default=2000)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        print(f"scan check: FAIL no module {args.top} in {', '.join(args.netlist)}", flush=True)
        return 1
    flops = count_flops(modules, args.top, scan_only=False)
    scan_flops = count_flops(modules, args.top, scan_only=True)
    print(f"scan check: {args.top} holds {flops} flops, {scan_flops} of them scan flops", flush=True)

    try:
        with open(args.log) as handle:
            log = handle.read()
    except OSError as error:
        print(f"scan check: FAIL cannot read {args.log}: {error}", flush=True)
        return 1
    lengths = {int(chain): int(length) for chain, length in re.findall(r"^scan: chain (\d+) length (\d+)$", log, re.M)}

    failures = []
    if "SCAN PASS" not in log:
        failures.append("the simulation did not pass")
    if sorted(lengths) != list(range(args.chains)):
        failures.append(f"lengths for {len(lengths)} of {args.chains} chains")
    over = [f"{chain}: {length}" for chain, length in sorted(lengths.items()) if length > args.limit]
    if over:
        failures.append(f"over {args.limit} flops: {', '.join(over)}")
    if scan_flops != flops:
        failures.append(f"{flops - scan_flops} flops have no scan input")
    if sum(lengths.values()) != flops:
        failures.append(f"the chains hold {sum(lengths.values())} flops, the netlist {flops}")

    if lengths:
        print(f"scan check: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
              f"{sum(lengths.values())} in all", flush=True)
    for failure in failures:
        print(f"scan check: FAIL {failure}", flush=True)
    if not failures:
        print("scan check: PASS", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
