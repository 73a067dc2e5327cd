#!/usr/bin/env python3
# Liberty view with one arc moved

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def groups(text, pattern, start, end):
    found = []
    for match in re.compile(pattern).finditer(text, start, end):
        found.append((match.start(), group_end(text, match.start())))
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view with the values of one table moved.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing", required=True, help="timing_type of the arc")
    parser.add_argument("--table", required=True, help="table group, such as rise_constraint or cell_rise")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()

    # Find the pin, its one arc of that type, and the table
    pins = groups(text, r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), 0, len(text))
    if len(pins) != 1:
        print(f"move: FAIL {len(pins)} pins named {args.pin} in {args.lib}")
        return 1
    arcs = [(start, end) for start, end in groups(text, r"timing\s*\(\s*\)\s*\{", *pins[0])
            if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(args.timing), text[start:end])]
    if len(arcs) != 1:
        print(f"move: FAIL {len(arcs)} {args.timing} arcs on {args.pin}")
        return 1
    tables = groups(text, r"\b%s\s*\([^)]*\)\s*\{" % re.escape(args.table), *arcs[0])
    if len(tables) != 1:
        print(f"move: FAIL {len(tables)} {args.table} tables in the {args.timing} arc of {args.pin}")
        return 1
    start, end = tables[0]
    values = re.compile(r"values\s*\((.*?)\)\s*;", re.S).search(text, start, end)
    if not values:
        print(f"move: FAIL no values in {args.table} of {args.pin}")
        return 1

    # Shift every number of the table
    moved = NUMBER.sub(lambda number: f"{float(number.group()) + args.shift:.4f}", values.group(1))
    count = len(NUMBER.findall(values.group(1)))
    with open(args.out, "w") as handle:
        handle.write(text[:values.start(1)] + moved + text[values.end(1):])
    print(f"move: {args.pin} {args.timing} {args.table}, {count} values moved by {args.shift:g} ps, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
