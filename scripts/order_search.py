#!/usr/bin/env python3
# Slow row orders for the throughput runs

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor

WINDOWS = 16
WINDOW = 64
RESULT = re.compile(r"^stream: (\d+) nonzeros a row, (\d+) jobs?, order (.+?): (\d+) beats in (\d+) port cycles, "
                    r"last result beat in cycle (\d+)$", re.M)


def read_order(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                entries.append(int(line, 16))
    if len(entries) != WINDOWS * WINDOW:
        sys.exit(f"order_search: {path} holds {len(entries)} entries, not {WINDOWS * WINDOW}")
    windows = [entries[w * WINDOW:(w + 1) * WINDOW] for w in range(WINDOWS)]
    for w, rows in enumerate(windows):
        if sorted(rows) != list(range(WINDOW)):
            sys.exit(f"order_search: window {w} of {path} is not a permutation of 0 to {WINDOW - 1}")
    return windows


def write_order(path, windows, header=()):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for w, rows in enumerate(windows):
            handle.write(f"// window {w}\n")
            handle.write("".join(f"{row:02x}\n" for row in rows))


class Bench:
    def __init__(self, length, jobs, work):
        self.length = length
        self.jobs = jobs
        self.work = work

    # Run one stream through make and read its figures
    def run(self, windows, jobs, tag):
        folder = os.path.join(self.work, tag)
        os.makedirs(folder, exist_ok=True)
        write_order(os.path.join(folder, "order_search.hex"), windows)
        tag = f"{os.path.basename(self.work)}_{tag}"
        command = ["make", "-s", "throughput-stream", f"STREAM_TAG={tag}", f"STREAM_LENGTH={self.length}",
                   f"STREAM_JOBS={jobs}", "STREAM_ORDER=file search", f"STREAM_CASES={folder}"]
        done = subprocess.run(command, capture_output=True, text=True)
        log = os.path.join("build", "checks", "logs", f"stream_{tag}.log")
        text = open(log).read() if os.path.exists(log) else ""
        match = RESULT.search(text)
        if done.returncode != 0 or not match:
            sys.exit(f"order_search: the stream run failed, see {log}\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
        return int(match.group(5)), int(match.group(6))

    # Port cycles for one job, or the cost of a switch for several
    def score(self, windows, tag):
        cycles, end = self.run(windows, 1, tag)
        if self.jobs == 1:
            return cycles
        _, split_end = self.run(windows, self.jobs, tag)
        return (split_end - end) / (self.jobs - 1)


def shuffled(rng):
    windows = []
    for _ in range(WINDOWS):
        rows = list(range(WINDOW))
        rng.shuffle(rows)
        windows.append(rows)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, required=True, help="nonzeros a row")
    parser.add_argument("--jobs", type=int, default=1, help="1 for the rate, 2 or 4 for the switch cost")
    parser.add_argument("--start", required=True, help="random:N (the slowest of N drawn orders) or an order file")
    parser.add_argument("--steps", type=int, required=True, help="rounds of the climb")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(os.path.join("build", "order_search"), exist_ok=True)
    work = tempfile.mkdtemp(prefix="search_", dir=os.path.abspath(os.path.join("build", "order_search")))
    bench = Bench(args.length, args.jobs, work)
    subprocess.run(["make", "-s", "throughput-list"], check=True)
    started = time.time()

    # Take the slowest of the drawn orders, or the given one
    with ThreadPoolExecutor(args.workers) as pool:
        if args.start.startswith("random:"):
            candidates = [shuffled(rng) for _ in range(int(args.start.split(":")[1]))]
        else:
            candidates = [read_order(args.start)]
        scores = list(pool.map(lambda item: bench.score(item[1], f"e{item[0]}"), enumerate(candidates)))
        best = max(range(len(candidates)), key=lambda k: scores[k])
        current, current_score = candidates[best], scores[best]
        print(f"order_search: start {current_score} (of {len(candidates)})", flush=True)

        # Climb by swapping rows within windows, keeping equal scores to cross plateaus
        for step in range(args.steps):
            trials = []
            for _ in range(args.workers):
                trial = [rows[:] for rows in current]
                for _ in range(rng.choice([1, 1, 2, 3])):
                    window = rng.randrange(WINDOWS)
                    first, second = rng.sample(range(WINDOW), 2)
                    trial[window][first], trial[window][second] = trial[window][second], trial[window][first]
                trials.append(trial)
            scores = list(pool.map(lambda item: bench.score(item[1], f"e{item[0]}"), enumerate(trials)))
            best = max(range(len(trials)), key=lambda k: scores[k])
            if step % 25 == 0:
                print(f"order_search: step {step} of {args.steps}: {current_score}", flush=True)
            if scores[best] >= current_score:
                if scores[best] > current_score:
                    print(f"order_search: step {step}: {scores[best]}", flush=True)
                current, current_score = trials[best], scores[best]

    figure = "port cycles of one job" if args.jobs == 1 else f"cycles a switch with {args.jobs} jobs"
    header = [f"Generated by scripts/order_search.py --length {args.length} --jobs {args.jobs} --start "
              f"{os.path.basename(args.start)} --steps {args.steps} --workers {args.workers} --seed {args.seed}",
              f"Rows of {args.length} nonzeros: {current_score} {figure}, the slowest order that the search found",
              "Entry k is the row within its window that send position k carries"]
    write_order(args.out, current, header)
    print(f"order_search: {args.out}: {current_score} {figure} after {time.time() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
