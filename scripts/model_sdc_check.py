#!/usr/bin/env python3
# Port-group slacks of the Liberty models against sign-off

import argparse
import csv
import fnmatch
import functools
import os
import sys

# Port groups of the engine's constraints, each with the side that names it in
# sign-off's facts: an input port starts its paths, an output port ends them
GROUPS = (
    ("chain inputs", "input", ("act_in_*",)),
    ("chain outputs", "output", ("act_out_*",)),
    ("weight inputs", "input", ("wgt_valid", "wgt_data*")),
    ("weight outputs", "output", ("wgt_ready",)),
    ("result inputs", "input", ("res_ready",)),
    ("result outputs", "output", ("res_valid", "res_data*", "res_pair*", "res_odd_valid", "res_job_end")),
    ("other inputs", "input", ("rst_n", "engine_id*", "scan_in*")),
    ("other outputs", "output", ("err", "scan_out*")),
)
DIRECTIONS = {name: direction for name, direction, _ in GROUPS}
# Held by case analysis in both modes, so no check reaches it
HELD = ("scan_en",)
CHECKS = (("max", "setup"), ("min", "hold"))


class CheckError(Exception):
    pass


def progress(text):
    print(f"model: {text}", flush=True)


@functools.lru_cache(maxsize=None)
def group_of(port):
    found = [name for name, _, patterns in GROUPS if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
    if len(found) > 1:
        raise CheckError(f"port {port} falls in the groups {', '.join(found)}")
    return found[0] if found else None


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_model(path):
    """Worst slack of each group and side from the model session, with the clock period"""
    period = None
    worst = {}
    ports = 0
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if fields[0] == "clock" and len(fields) == 3:
            period = number_of(fields[2], where)
            continue
        if len(fields) != 3 or fields[1] not in ("max", "min"):
            raise CheckError(f"{where} is not 'port, max or min, slack': {line!r}")
        port, side, value = fields
        group = group_of(port)
        if group is None:
            if port in HELD:
                if value != "unconstrained":
                    raise CheckError(f"{where}: {port} is held by case analysis but has a {side} slack")
                continue
            raise CheckError(f"{where}: port {port} is in no group")
        ports += 1
        if value == "unconstrained":
            continue
        slack = number_of(value, where)
        key = (group, side)
        worst[key] = min(worst.get(key, slack), slack)
    if period is None:
        raise CheckError(f"{path} has no clock line")
    if not ports:
        raise CheckError(f"{path} holds no port")
    return period, worst


def read_listed(path):
    """Sign-off's port lines, each pair's listed slack in ps, and the clock period"""
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with its end line, so the run did not finish")
    period = None
    listed = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if fields[0] == "clock" and len(fields) >= 3 and fields[1] == "clk":
            period = number_of(fields[2], where) * 1000
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise CheckError(f"{where} is not a slack line of seven fields: {line!r}")
        _, side, _, _, value, endpoint, startpoint = fields
        if "/" in endpoint and "/" in startpoint:
            continue
        listed[(side, endpoint, startpoint)] = number_of(value, where) * 1000
    if period is None:
        raise CheckError(f"{path} has no period of clk")
    if not listed:
        raise CheckError(f"{path} holds no slack line of a port")
    return period, listed


def read_reference(path):
    """Port slacks and retimed pairs of the reference session"""
    period = None
    ports = {}
    pairs = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if fields[0] == "clock" and len(fields) == 3:
            period = number_of(fields[2], where)
        elif fields[0] == "pair" and len(fields) == 6 and fields[1] in ("max", "min"):
            _, side, _, endpoint, startpoint, value = fields
            pairs[(side, endpoint, startpoint)] = None if value == "none" else number_of(value, where)
        elif len(fields) == 3 and fields[1] in ("max", "min"):
            port, side, value = fields
            ports[(port, side)] = None if value == "unconstrained" else number_of(value, where)
        else:
            raise CheckError(f"{where} is not a clock, port or pair line: {line!r}")
    if period is None:
        raise CheckError(f"{path} has no clock line")
    if not ports or not pairs:
        raise CheckError(f"{path} holds no port slack or no retimed pair")
    return period, ports, pairs


def group_worst(ports):
    """Worst slack of each group and side among the reference's ports"""
    worst = {}
    for (port, side), slack in ports.items():
        group = group_of(port)
        if group is None:
            if port in HELD:
                continue
            raise CheckError(f"port {port} of the reference is in no group")
        if slack is None:
            continue
        key = (group, side)
        worst[key] = min(worst.get(key, slack), slack)
    return worst


def reproduce(listed, pairs, tolerance):
    """Count of sign-off's port lines retimed, the largest deviation and the misses"""
    misses = []
    largest = 0.0
    for key, theirs in listed.items():
        ours = pairs.get(key)
        side, endpoint, startpoint = key
        if ours is None:
            misses.append(f"{side} {startpoint} to {endpoint}: not retimed")
            continue
        deviation = ours - theirs
        if abs(deviation) > abs(largest):
            largest = deviation
        if abs(deviation) > tolerance:
            misses.append(f"{side} {startpoint} to {endpoint}: {ours:+.2f} ps against {theirs:+.2f} ps listed")
    return len(listed), largest, misses


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number")


def main():
    parser = argparse.ArgumentParser(description="Compare the models' port-group slacks with sign-off's")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the engine")
    parser.add_argument("--reference", required=True,
                        help="folder of the reference sessions' reference_MODE_CORNER.tsv")
    parser.add_argument("--slacks", required=True, help="folder of the model sessions' slacks_MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=3.0)
    parser.add_argument("--reproduce-ps", type=float, default=0.5)
    parser.add_argument("--report", required=True, help="CSV of every comparison")
    args = parser.parse_args()

    rows = []
    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            model_path = os.path.join(args.slacks, f"slacks_{mode}_{corner}.tsv")
            reference_path = os.path.join(args.reference, f"reference_{mode}_{corner}.tsv")
            signoff_path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
            progress(f"{mode} {corner}: models from {model_path}, reference from {reference_path},"
                     f" sign-off from {signoff_path}")
            try:
                model_period, model = read_model(model_path)
                signoff_period, listed = read_listed(signoff_path)
                reference_period, reference_ports, pairs = read_reference(reference_path)
                for name, period in (("the models", model_period), ("the reference", reference_period)):
                    if abs(period - signoff_period) > 0.01:
                        raise CheckError(f"{name} ran at a period of {period:g} ps and sign-off"
                                         f" at {signoff_period:g} ps")
                signoff = group_worst(reference_ports)
            except CheckError as error:
                print(f"model: FAIL {mode} {corner}: {error}")
                failures += 1
                continue

            # Reproduce every port line of sign-off's facts
            compared, largest, misses = reproduce(listed, pairs, args.reproduce_ps)
            for miss in misses[:10]:
                print(f"model: FAIL {mode} {corner} reproduction {miss}")
            verdict = "FAIL" if misses else "PASS"
            failures += verdict == "FAIL"
            print(f"model: {verdict} {mode} {corner} reproduction: {compared} port lines of sign-off compared,"
                  f" {len(misses)} off by more than {args.reproduce_ps:g} ps, largest deviation {largest:+.3f} ps")
            rows.append([mode, corner, "sign-off port lines", "reproduction", "", "", f"{largest:.3f}",
                         f"{args.reproduce_ps:.2f}", verdict])

            for group, _, _ in GROUPS:
                for side, check in CHECKS:
                    label = f"{mode} {corner} {group} {check}"
                    if (group, side) not in model or (group, side) not in signoff:
                        missing = "the models" if (group, side) not in model else "the reference"
                        print(f"model: FAIL {label}: no {check} path in {missing}")
                        failures += 1
                        rows.append([mode, corner, group, check, "", "", "", "", "FAIL"])
                        continue
                    ours, theirs = model[(group, side)], signoff[(group, side)]
                    allowed = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(theirs))
                    difference = ours - theirs
                    verdict = "PASS" if abs(difference) <= allowed else "FAIL"
                    failures += verdict == "FAIL"
                    print(f"model: {verdict} {label}: models {ours:+.1f} ps, sign-off {theirs:+.1f} ps,"
                          f" difference {difference:+.1f} ps, bar {allowed:.1f} ps")
                    rows.append([mode, corner, group, check, f"{ours:.2f}", f"{theirs:.2f}", f"{difference:.2f}",
                                 f"{allowed:.2f}", verdict])

    with open(args.report, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "group", "check", "models_ps", "signoff_ps", "difference_ps",
                         "allowed_ps", "verdict"])
        writer.writerows(rows)
    expected = len(args.modes) * len(args.corners) * (len(GROUPS) * len(CHECKS) + 1)
    if failures or len(rows) != expected:
        print(f"model: FAIL {failures} of {expected} checks outside {args.tolerance_ps:g} ps or"
              f" {args.tolerance_pct:g}% of sign-off's timing, not reproduced, or not read; see {args.report}")
        return 1
    print(f"model: PASS {expected} checks, sign-off's port lines reproduced and every group within"
          f" {args.tolerance_ps:g} ps or {args.tolerance_pct:g}% of sign-off's timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
