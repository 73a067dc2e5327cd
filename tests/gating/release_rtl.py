#!/usr/bin/env python3
# Release RTL under renamed modules

import argparse
import os
import re
import subprocess
import sys

SHARED_MODULES = ("ICGx1_ASAP7_75t_L", "fakeregfile_64x64")


def git(*words):
    try:
        result = subprocess.run(["git", *words], capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"release: FAIL cannot run git: {error}")
    if result.returncode != 0:
        sys.exit(f"release: FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the RTL of a release with its modules renamed.")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # List the release's RTL files
    paths = [line for line in git("ls-tree", "--name-only", args.commit, "rtl/").splitlines() if line.endswith((".sv", ".v"))]
    if not paths:
        sys.exit(f"release: FAIL no RTL file in {args.commit}:rtl/")
    sources = {path: git("show", f"{args.commit}:{path}") for path in paths}

    # Collect the modules that the release defines
    defined = set()
    for text in sources.values():
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    shared = defined.intersection(SHARED_MODULES)
    if shared:
        sys.exit(f"release: FAIL the release defines shared module(s) {', '.join(sorted(shared))}")
    if not defined:
        sys.exit("release: FAIL no module found in the release RTL")
    pattern = re.compile(r"\b(" + "|".join(sorted(defined, key=len, reverse=True)) + r")\b")

    # Rename definitions and instances alike
    os.makedirs(args.out, exist_ok=True)
    written = []
    for path, text in sources.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        target = os.path.join(args.out, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(renamed)
        written.append(os.path.abspath(target))

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in written))
    print(f"release: {len(written)} files of {args.commit}, {len(defined)} modules renamed with {args.prefix}")


if __name__ == "__main__":
    main()
