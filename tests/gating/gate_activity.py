#!/usr/bin/env python3
# Clock gate shares from an activity run

import argparse
import csv
import re
import sys

# Bank kinds by instance path, with the number of gates that the specification gives
KINDS = (
    ("weight_fifo_entry", r"\.u_lane\.g_entry\[\d+\]\.u_gate$", 64),
    ("result_register", r"\.u_lane\.u_result_gate$", 32),
    ("register_file_word", r"\.u_regfile\.g_word\[\d+\]\.u_gate$", 128),
    ("group_bus_slot", r"\.u_dispatch\.g_half\[\d+\]\.g_slot\[\d+\]\.u_gate$", 8),
    ("input_skid_tail", r"\.u_dispatch\.u_tail_gate$", 1),
    ("collection_slot", r"\.u_collect\.g_slot\[\d+\]\.u_gate$", 16),
    ("tracker_skid_tail", r"\.u_tracker\.u_tail_gate$", 1),
)

GATE_LINE = re.compile(r"^gate: (\S+) passed (\d+) of (\d+) cycles, (\d+) in scan, (\d+) unknown edges up to cycle (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Check and tabulate the clock gate activity of a bench run.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    problems = []
    gates = {}
    bench_passed = False

    # Read the run's gate lines
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_passed = True
            if "FAIL" in line:
                problems.append(f"log: {line}")
            if not line.startswith(("gate:", "gating:")):
                continue
            match = GATE_LINE.match(line)
            if not match:
                if "FAIL" not in line:
                    problems.append(f"unparsed line: {line}")
                continue
            name = match.group(1)
            if name in gates:
                problems.append(f"gate {name} reported twice")
            gates[name] = [int(value) for value in match.groups()[1:]]

    if not bench_passed:
        problems.append("no BENCH PASS line in the log")
    if not gates:
        problems.append("no gate reported")

    # Sort the gates into bank kinds
    rows = []
    members = {kind: [] for kind, _, _ in KINDS}
    for name, (passed, cycles, _, _, _) in sorted(gates.items()):
        kinds = [kind for kind, pattern, _ in KINDS if re.search(pattern, name)]
        if len(kinds) != 1:
            problems.append(f"gate {name} matches {len(kinds)} bank kinds")
            continue
        share = passed / cycles if cycles else 0.0
        members[kinds[0]].append(share)
        rows.append((name, kinds[0], cycles, passed, f"{share:.4f}"))
        if cycles and passed == cycles:
            problems.append(f"gate {name} passed every cycle")

    for kind, _, expected in KINDS:
        if len(members[kind]) != expected:
            problems.append(f"{kind}: {len(members[kind])} gates, the specification gives {expected}")

    # Write the table and the summary
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("gate", "kind", "cycles", "passed", "share"))
        writer.writerows(rows)

    print(f"gating: {len(rows)} gates, shares in {args.csv}")
    print(f"gating: {'kind':<20} {'gates':>5} {'mean':>7} {'min':>7} {'max':>7}")
    for kind, _, _ in KINDS:
        shares = members[kind]
        if shares:
            print(f"gating: {kind:<20} {len(shares):>5} {sum(shares) / len(shares):>7.4f} {min(shares):>7.4f} {max(shares):>7.4f}")
        else:
            print(f"gating: {kind:<20} {0:>5} {'-':>7} {'-':>7} {'-':>7}")

    if problems:
        for problem in problems:
            print(f"gating: activity FAIL {problem}")
        sys.exit(1)
    print("gating: activity PASS")


if __name__ == "__main__":
    main()
