#!/usr/bin/env python3
# Olathe-SAE testbench cases

import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sae_model as model

ENGINE_ID = 0x2D
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# waits of chain words and weight beats
AFTER = 0
JOB_ENDS = 1
BEATS = 2
WORDS = 3

# flags
ERR_WORD = 1
ERR_SOON = 2
STREAM_STOPS = 4

CHAIN_BITS = 320
BEAT_BITS = 576
RESULT_BITS = 272


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.beats = []
        self.chain = []
        self.blocks = []
        self.expected = []
        self.broken_rule = None

    # chain words
    def word(self, data, valid=1, cfg=0, first=0, kind=AFTER, arg=0, delay=0, flags=0):
        self.chain.append((kind, arg, delay, flags, valid, cfg, first, data))

    def enable(self, data=1, delay=0):
        self.word(model.config_word(ENGINE_ID, model.REG_CTRL, data), cfg=1, delay=delay)

    def block(self, words, kind=AFTER, arg=0, delay=0, firsts=None, flags=None):
        firsts = firsts or [1, 0, 0, 0, 0, 0, 0, 0]
        flags = flags or [0] * 8
        for k, data in enumerate(words):
            if k == 0:
                self.word(data, first=firsts[k], kind=kind, arg=arg, delay=delay, flags=flags[k])
            else:
                self.word(data, first=firsts[k], flags=flags[k])

    def new_block(self, style="random"):
        words = random_block(self.rng, style)
        self.blocks.append(words)
        return words

    def opening_words(self):
        """Chain words up to the end of block 1, which go out before any result"""
        return min(len(self.chain), 1 + 16)

    def standard_blocks(self, jobs, late=None, first_delay=2):
        """Blocks 0 and 1 back to back, block j+2 after the end beat of job j"""
        late = late or {}
        for job in range(jobs):
            words = self.new_block()
            if job < 2:
                self.block(words, delay=late.get(job, first_delay if job == 0 else 0))
            else:
                self.block(words, kind=JOB_ENDS, arg=job - 1, delay=late.get(job, 0))

    # weight beats
    def beat(self, groups, kind=AFTER, arg=0, delay=0, flags=0):
        self.beats.append((kind, arg, delay, flags, model.encode_beat(groups)))

    def slots(self, slot_list, first_kind=AFTER, first_arg=0, first_delay=0, flags_at=None):
        """Packs a flat slot list (Group or None) into beats, None being an empty slot"""
        flags_at = flags_at or {}
        for start in range(0, len(slot_list), 4):
            chunk = slot_list[start:start + 4]
            chunk += [None] * (4 - len(chunk))
            groups = [g if g is not None else filler_empty(self.rng) for g in chunk]
            if start == 0:
                self.beat(groups, kind=first_kind, arg=first_arg, delay=first_delay,
                          flags=flags_at.get(start // 4, 0))
            else:
                self.beat(groups, flags=flags_at.get(start // 4, 0))

    def finish(self):
        stream = [entry[4] for entry in self.beats]
        violation = model.check_stream(stream) if stream else None
        if self.broken_rule is None:
            if violation is not None:
                raise SystemExit(f"{self.name}: generated stream is illegal: {violation}")
            self.expected = model.result_beats(stream, self.blocks) if stream else []
        else:
            if violation is None or violation.rule != self.broken_rule:
                raise SystemExit(f"{self.name}: expected a break of rule {self.broken_rule}, got {violation}")
            self.expected = []
        return violation

    def nonzeros(self):
        return sum(g.count for entry in self.beats for g in model.decode_beat(entry[4]) if not g.is_empty())


# Blocks and rows

def random_block(rng, style="random"):
    if style == "extreme":
        pool = [-128, -127, -1, 0, 1, 126, 127]
        acts = [[rng.choice(pool) for _ in range(4)] for _ in range(64)]
    else:
        acts = [[rng.randrange(-128, 128) for _ in range(4)] for _ in range(64)]
    return model.encode_block(acts)


def filler_empty(rng):
    return model.empty_group(row=rng.randrange(1024), filler=rng.getrandbits(112))


def random_nonzeros(rng, count):
    values = []
    for _ in range(count):
        value = rng.randrange(-128, 128)
        values.append(value if value != 0 else 1)
    columns = [rng.randrange(64) for _ in range(count)]
    return values, columns


def row_groups(rng, row, count, sizes=None, zero_end=False):
    """Groups of one row: full groups of eight and a partial last one, unless sizes is given"""
    if sizes is None:
        sizes = [8] * (count // 8) + ([count % 8] if count % 8 else [])
    if not sizes:
        sizes = [0]
    if zero_end:
        sizes = sizes + [0]
    groups = []
    for index, size in enumerate(sizes):
        values, columns = random_nonzeros(rng, size)
        groups.append(model.Group(count=size, values=values, columns=columns,
                                  row_end=(index == len(sizes) - 1), row=row,
                                  filler=rng.getrandbits(112)))
    return groups


def workload_count(rng):
    # most rows are whole groups; one in eight ends on a partial group
    if rng.random() < 0.125:
        return rng.randrange(17, 64)
    return 8 * rng.randrange(2, 9)


# Host-side planning

def plan_rotation(rng, jobs, release_rounds=3):
    """Slot list for rows of each job (row counts indexed by row), host ordered:

    rows of a window in descending count, one group of every open row per round of
    32 slots, a new row only in the slot that an ended row left, and a window w+2
    row only some rounds after the last group of window w.
    """
    queue = deque()
    window_base = 0
    window_rows = {}
    job_rows = []
    for job, counts in enumerate(jobs):
        windows = (len(counts) + 63) // 64
        for w in range(windows):
            rows = list(range(64 * w, min(64 * w + 64, len(counts))))
            rng.shuffle(rows)
            rows.sort(key=lambda r: -counts[r])
            for row in rows:
                queue.append((job, row, window_base + w, row_groups(rng, row, counts[row])))
            window_rows[window_base + w] = len(rows)
        window_base += windows
        job_rows.append(len(counts))

    positions = [None] * model.LANES
    window_end_round = {}
    slots = []
    current_job = 0
    round_number = 0
    while queue or any(positions):
        for k in range(model.LANES):
            if positions[k] is None and queue:
                job, row, window, groups = queue[0]
                ready = job == current_job
                for older in range(window - 1):
                    if window_rows.get(older, 0) > 0:
                        ready = False
                    elif round_number - window_end_round.get(older, -99) < release_rounds:
                        ready = False
                if ready:
                    queue.popleft()
                    positions[k] = [job, row, window, list(groups)]
            if positions[k] is None:
                slots.append(None)
                continue
            job, row, window, groups = positions[k]
            group = groups.pop(0)
            slots.append(group)
            if not groups:
                positions[k] = None
                window_rows[window] -= 1
                if window_rows[window] == 0:
                    window_end_round[window] = round_number
                job_rows[job] -= 1
                if job_rows[job] == 0:
                    group.job_end = True
                    current_job += 1
        round_number += 1
    while slots and slots[-1] is None:
        slots.pop()
    return slots


def predict_lanes(slots):
    """Replays the slots on a model of the lanes with the arbiter's choice; returns busy lane-cycles and cycles"""
    queued = [0] * model.LANES
    open_row = [None] * model.LANES
    busy = 0
    cycle = 0
    for start in range(0, len(slots), 4):
        for group in slots[start:start + 4]:
            if group is None:
                continue
            lane = None
            for index, held in enumerate(open_row):
                if held == group.row:
                    lane = index
            if lane is None:
                eligible = [held is None for held in open_row]
                choice = model.choose_candidates(eligible, queued, count=1)
                lane = choice[0]
                open_row[lane] = group.row
            queued[lane] += max(group.count, 1)
            if group.row_end:
                open_row[lane] = None
        for lane in range(model.LANES):
            if queued[lane]:
                queued[lane] -= 1
                busy += 1
        cycle += 1
    while any(queued):
        for lane in range(model.LANES):
            if queued[lane]:
                queued[lane] -= 1
                busy += 1
        cycle += 1
    return busy, cycle


def random_legal_slots(rng, job_sizes, max_count=48, empty_rate=0.1, counts=None):
    """A legal stream that ignores the host ordering conditions"""
    slots = []
    window_base = 0
    for size in job_sizes:
        order = []
        for w in range((size + 63) // 64):
            rows = list(range(64 * w, min(64 * w + 64, size)))
            rng.shuffle(rows)
            order.extend(rows)
        pending = deque()
        for row in order:
            count = rng.choice(counts or [0, 1, 3, 8, 8, 16, 17, 24, 40, rng.randrange(max_count + 1)])
            sizes = []
            left = count
            while left > 0:
                size_now = rng.choice([8, 8, 8, rng.randrange(1, 9)])
                size_now = min(size_now, left)
                sizes.append(size_now)
                left -= size_now
            groups = row_groups(rng, row, count, sizes=sizes or None, zero_end=(count > 0 and rng.random() < 0.1))
            pending.append((row, window_base + row // 64, groups))
        open_rows = {}
        ended = {}
        totals = {}
        for row, window, _ in pending:
            totals[window] = totals.get(window, 0) + 1
        target_open = rng.choice([4, 12, 32])
        rows_in_beat = set()
        while pending or open_rows:
            if len(slots) % 4 == 0:
                rows_in_beat = set()
            choice = None
            if rng.random() >= empty_rate:
                can_open = False
                if pending and len(open_rows) < min(target_open, model.LANES):
                    window = pending[0][1]
                    can_open = all(ended.get(w, 0) == totals.get(w, 0) for w in range(window_base, window - 1))
                    can_open = can_open and pending[0][0] not in rows_in_beat
                movable = [row for row in open_rows if row not in rows_in_beat]
                if can_open and (not movable or rng.random() < 0.4):
                    row, window, groups = pending.popleft()
                    open_rows[row] = (window, groups)
                    choice = row
                elif movable:
                    choice = rng.choice(movable)
            if choice is None:
                slots.append(None)
                continue
            window, groups = open_rows[choice]
            group = groups.pop(0)
            slots.append(group)
            rows_in_beat.add(choice)
            if not groups:
                del open_rows[choice]
                ended[window] = ended.get(window, 0) + 1
        # the job's end rides on its last group, which always ends a row
        last = max(i for i, g in enumerate(slots) if g is not None and not g.is_empty())
        slots[last].job_end = True
        if rng.random() < 0.3:
            slots.append(None)
        window_base += (size + 63) // 64
    return slots


# Cases

def case_workload():
    case = Case("workload", 101)
    jobs = [[workload_count(case.rng) for _ in range(size)] for size in (512, 1024, 256, 768)]
    case.enable()
    case.standard_blocks(len(jobs))
    slots = plan_rotation(case.rng, jobs)
    case.slots(slots)
    busy, cycles = predict_lanes(slots)
    print(f"  workload: {len(case.beats)} beats, {case.nonzeros()} nonzeros, "
          f"{case.nonzeros() / len(case.beats):.2f} per beat, lanes busy {busy / (cycles * model.LANES):.1%} "
          f"before job switches")
    return case


def planned_case(name, seed, sizes, style="random"):
    case = Case(name, seed)
    jobs = [[workload_count(case.rng) for _ in range(size)] for size in sizes]
    case.enable()
    case.standard_blocks(len(jobs))
    case.slots(plan_rotation(case.rng, jobs))
    return case


def random_case(name, seed, sizes, empty_rate=0.1, late=None, first_delay=2, counts=None):
    case = Case(name, seed)
    case.enable()
    case.standard_blocks(len(sizes), late=late, first_delay=first_delay)
    case.slots(random_legal_slots(case.rng, sizes, empty_rate=empty_rate, counts=counts))
    return case


def two_group_rows(rng, count):
    rows = {}
    for row in range(count):
        last = rng.randrange(1, 9)
        rows[row] = row_groups(rng, row, 8 + last)
    return rows


def case_r1_open():
    case = Case("r1_open", 201)
    case.enable()
    case.standard_blocks(1)
    rows = two_group_rows(case.rng, 160)
    seq = [rows[r][0] for r in range(32)]
    for shift, base in enumerate((0, 32, 64, 96)):
        seq += [None] * shift
        for i in range(base, base + 32):
            seq += [rows[i][1], rows[i + 32][0] if i + 32 < 160 else None]
    seq += [rows[i][1] for i in range(128, 160)]
    rows[159][1].job_end = True
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=20)
    return case


def case_r1_window():
    case = Case("r1_window", 202)
    case.enable()
    case.standard_blocks(2)
    seq = []
    for job, pad in ((0, 0), (1, 2)):
        rows = two_group_rows(case.rng, 192)
        singles = {r: row_groups(case.rng, r, case.rng.randrange(1, 9)) for r in range(64, 192)}
        seq += [rows[r][0] for r in range(32)]
        for i in range(31):
            seq += [rows[i][1], rows[32 + i][0]]
        seq += [rows[31][1], rows[63][0]]
        for i in range(32, 63):
            seq += [rows[i][1], singles[64 + 2 * (i - 32)][0], singles[65 + 2 * (i - 32)][0]]
        seq += [singles[126][0], singles[127][0]]
        # the last group of window 0 and the first row of window 2 share a beat
        while (len(seq) + pad) % 4 != 0:
            seq.append(None)
        seq += [None] * pad
        seq += [rows[63][1], rows[128][0]]
        seq += [singles[r][0] for r in range(129, 160)]
        seq += [rows[128][1]]
        seq += [singles[r][0] for r in range(160, 192)]
        seq[-1].job_end = True
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=10)
    return case


def case_r1_two_windows():
    """Beats in which a one-row job and the next job open a window each, in every pair of slots"""
    case = Case("r1_two_windows", 203)
    patterns = ["AB..", "A.B.", "A..B", ".AB.", ".A.B", "..AB"]
    case.enable()
    case.standard_blocks(2 * len(patterns))
    for index, pattern in enumerate(patterns):
        ending = row_groups(case.rng, 0, case.rng.randrange(1, 9))[0]
        ending.job_end = True
        opening = row_groups(case.rng, 0, case.rng.randrange(1, 9))[0]
        closing = row_groups(case.rng, 1, case.rng.randrange(1, 9))[0]
        closing.job_end = True
        seq = [{"A": ending, "B": opening}.get(label) for label in pattern] + [closing]
        if index == 0:
            case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=10)
        else:
            # let the previous jobs finish, so that both jobs of the beat find their blocks loaded
            case.slots(seq, first_kind=JOB_ENDS, first_arg=2 * index, first_delay=20)
    return case


def case_r2_boundary():
    case = Case("r2_boundary", 301)
    jobs = 6
    case.enable()
    case.standard_blocks(jobs)
    seq = []
    previous_last = 7
    for job in range(jobs):
        rows = {r: row_groups(case.rng, r, case.rng.randrange(9, 17)) for r in range(8)}
        order = [previous_last] + [r for r in range(8) if r != previous_last]
        seq += [rows[r][0] for r in order]
        closing = order[2:] + order[:2]
        seq += [rows[r][1] for r in closing]
        seq[-1].job_end = True
        # move the boundary to slot (job mod 4) of its beat, behind empty slots for job 4
        while len(seq) % 4 != (job + 1) % 4:
            seq.insert(len(seq) - (1 if job == 4 else 8), None)
        previous_last = closing[-1]
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=5)
    return case


def single_row_jobs(case, jobs):
    seq = []
    for job in range(jobs):
        if job % 5 == 3:
            groups = row_groups(case.rng, 0, 0)
        elif job % 5 == 4:
            groups = row_groups(case.rng, 0, 12)
        else:
            groups = row_groups(case.rng, 0, case.rng.randrange(1, 9))
        groups[-1].job_end = True
        if len(groups) > 1:
            while len(seq) % 4 == 3:
                seq.append(None)
            seq += [groups[0], None, None, None, groups[1]]
            while len(seq) % 4:
                seq.append(None)
        else:
            seq += groups
    return seq


def case_r2_single():
    case = Case("r2_single", 302)
    case.enable()
    case.standard_blocks(12)
    case.slots(single_row_jobs(case, 12))
    return case


def case_r2_late():
    case = Case("r2_late", 303)
    case.enable()
    case.standard_blocks(7, late={1: 150})
    case.slots(single_row_jobs(case, 7))
    return case


def case_r2_fifo_switch():
    """The old job's last group reaches an idle lane just as every other lane has drained"""
    case = Case("r2_fifo_switch", 304)
    case.enable()
    case.standard_blocks(2)
    rows = {r: row_groups(case.rng, r, 3, sizes=[2, 1]) for r in range(32)}
    late = row_groups(case.rng, 32, 10, sizes=[2, 8])
    # Read columns 0 to 7 last, which the next load overwrites first
    late[1].columns = list(range(8))
    late[1].job_end = True

    # Fill all 32 lanes, then free the lanes of rows 2 and 6, which are lanes 2 and 6
    # whichever of the two alternating lists the first beat meets
    seq = [rows[r][0] for r in range(32)] + [rows[2][1], rows[6][1], None, None]
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=20)

    # Open row 32 on lane 2, the lower of the two free lanes
    case.slots([late[0]], first_delay=20)

    # End the other rows and let them drain, so that only lane 2 holds a group of job 0
    ending = [rows[r][1] for r in range(32) if r not in (2, 6)]
    case.slots(ending, first_delay=5)
    case.slots([late[1]], first_delay=40)

    closing = [row_groups(case.rng, r, case.rng.randrange(1, 9))[0] for r in range(8)]
    closing[-1].job_end = True
    case.slots(closing)
    return case


def case_r1_window_stall():
    """Rows of one nonzero through two free lanes, with the row parity kept over the window boundary"""
    case = Case("r1_window_stall", 204)
    case.enable()
    case.standard_blocks(1)
    held = {r: row_groups(case.rng, r, 2, sizes=[1, 1]) for r in range(32)}

    # Fill all 32 lanes, then free lanes 1 and 5, which hold rows 1 and 5
    # whichever of the two alternating lists the first beat meets
    seq = [held[r][0] for r in range(32)] + [held[1][1], held[5][1], None, None]
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=10)

    # Even rows last in window 0 and first in window 1, so that both lanes stall on
    # one collection slot while their FIFOs hold rows of the two windows back to back
    order = list(range(33, 64, 2)) + list(range(32, 64, 2)) + list(range(64, 128, 2)) + list(range(65, 128, 2))
    case.slots([row_groups(case.rng, r, 1)[0] for r in order], first_delay=10)

    ending = [held[r][1] for r in range(32) if r not in (1, 5)]
    ending[-1].job_end = True
    case.slots(ending)
    return case


def case_reset_held():
    """Every lane holds a group of job 1, which waits for block 1, when reset comes"""
    case = Case("reset_held", 804)
    case.enable()
    case.block(case.new_block())
    case.new_block()
    single = row_groups(case.rng, 0, 3)[0]
    single.job_end = True
    rows = [row_groups(case.rng, r, 8)[0] for r in range(32)]
    rows[-1].job_end = True
    case.slots([single, None, None, None] + rows, first_kind=WORDS, first_arg=case.opening_words(),
               first_delay=10)
    return case


def choice_case(name, seed, variant):
    """Lane choice for a new row (row 0) between a loaded lane and an idle or lighter one"""
    case = Case(name, seed)
    case.enable()
    case.standard_blocks(1)
    probe = row_groups(case.rng, 0, 8)[0]
    if variant in ("fewest", "tie"):
        # rows 2 and 4 to 32 fill lanes 0 to 29; rows 1 and 3 take lanes 30 and 31
        # in one beat, and row 0 goes to the lane with fewer queued nonzeros
        held = [2] + list(range(4, 33))
        rows = {r: row_groups(case.rng, r, 9, sizes=[1, 8]) for r in held}
        lighter = row_groups(case.rng, 1, 3)[0]
        heavier = row_groups(case.rng, 3, 6 if variant == "fewest" else 3)[0]
        opening = [rows[r][0] for r in held] + [None, None]
        seq = opening + [lighter, heavier, None, None, probe]
        case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=30)
        closing = [rows[r][1] for r in held]
    else:
        # row 1 comes and goes first, so that pair 0 waits only for row 0; rows 2
        # to 32 then fill all lanes but lane 31, row 2 ends with eight nonzeros,
        # and row 0 must take the idle lane, not the loaded one
        held = list(range(2, 33))
        rows = {r: row_groups(case.rng, r, 9, sizes=[1, 8]) for r in held}
        case.slots([row_groups(case.rng, 1, 4)[0]], first_kind=WORDS, first_arg=case.opening_words(),
                   first_delay=30)
        case.slots([rows[r][0] for r in held], first_delay=20)
        if variant == "loaded":
            case.slots([rows[2][1]], first_delay=10)
            case.slots([probe], first_delay=3)
        else:
            case.slots([probe], first_delay=10)
            case.slots([rows[2][1]], first_delay=3)
        closing = [rows[r][1] for r in held if r != 2]
    closing[-1].job_end = True
    case.slots(closing, first_delay=10)
    return case


def case_r3_late():
    return random_case("r3_late", 402, [70, 70, 70, 70, 70], late={3: 150})


def case_r3_hold():
    """Block 1 arrives around the end of job 0; the bench sweeps its delay cycle by cycle"""
    case = Case("r3_hold", 404)
    case.enable()
    case.block(case.new_block())
    first_job = [row_groups(case.rng, r, 8)[0] for r in range(8)]
    first_job[-1].job_end = True
    second_job = [row_groups(case.rng, r, 8)[0] for r in range(4)]
    second_job[-1].job_end = True

    # Send block 1 once both beats of job 0 are taken, after the delay that the bench sets
    case.block(case.new_block(), kind=BEATS, arg=2)
    case.slots(first_job, first_kind=WORDS, first_arg=9, first_delay=10)
    case.slots(second_job, first_kind=JOB_ENDS, first_arg=1)
    return case


def overrun_case(name, seed, delay, flag):
    case = Case(name, seed)
    case.enable()
    for index in range(3):
        words = case.new_block()
        flags = [flag] + [0] * 7 if index == 2 else None
        case.block(words, delay=delay if index == 2 else 0, flags=flags)
    return case


def case_r4_open():
    case = Case("r4_open", 501)
    case.enable()
    case.standard_blocks(1)
    rows = {r: row_groups(case.rng, r, 16) for r in range(32)}
    seq = [rows[r][0] for r in range(32)] + [rows[r][1] for r in range(32)]
    seq[-1].job_end = True
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=30)
    return case


def case_r5(name, seed, split):
    case = Case(name, seed)
    case.enable()
    acts_rng = random.Random(seed + 1)
    jobs = 2 if split else 1
    case.standard_blocks(jobs)
    seq = []
    for job in range(jobs):
        rows = 32 if split else 64
        groups = [row_groups(acts_rng, r, 8)[0] for r in range(rows)]
        groups[-1].job_end = True
        seq += groups
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=40)
    return case


def case_r5_small():
    """Job switches onto rows of a few nonzeros, which wait in L0 behind the register-file tag"""
    case = Case("r5_small", 503)
    case.enable()
    case.standard_blocks(3)
    seq = []
    for job, (rows, choices) in enumerate(((32, [16]), (96, [0, 1, 1, 2, 3]), (64, [1]))):
        order = list(range(rows))
        case.rng.shuffle(order)
        for w in range(0, rows, 64):
            window = [r for r in order if w <= r < w + 64]
            groups = {r: row_groups(case.rng, r, case.rng.choice(choices)) for r in window}
            depth = max(len(g) for g in groups.values())
            for index in range(depth):
                for r in window:
                    if index < len(groups[r]):
                        seq.append(groups[r][index])
                while len(seq) % 4:
                    seq.append(None)
        last = max(i for i, g in enumerate(seq) if g is not None)
        seq[last].job_end = True
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=10)
    return case


def case_r7_equal():
    case = Case("r7_equal", 701)
    case.enable()
    case.standard_blocks(3)
    seq = []
    for job, rows in enumerate((128, 128, 64)):
        for w in range(rows // 64):
            mode = (job + w) % 3
            if mode == 0:
                window_order = list(range(64))
            elif mode == 1:
                window_order = list(range(0, 64, 2)) + list(range(1, 64, 2))
            else:
                window_order = list(range(63, -1, -1))
            for half in range(2):
                order = window_order[32 * half:32 * half + 32]
                order = [64 * w + r for r in order]
                staggered = (w + half) % 2 == 1
                for index, row in enumerate(order):
                    size = 8 - index // 4 if staggered else 8
                    seq.append(row_groups(case.rng, row, size)[0])
        seq[-1].job_end = True
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=10)
    return case


def case_cfg(name, seed, sizes):
    return random_case(name, seed, sizes, empty_rate=0.05)


def error_prefix(case, rows):
    groups = {r: row_groups(case.rng, r, 24) for r in range(rows)}
    return groups


def case_err_same_beat():
    case = Case("err_same_beat", 901)
    case.enable()
    case.standard_blocks(1)
    rows = error_prefix(case, 10)
    seq = [rows[r][0] for r in range(10)]
    seq += [None] * (4 - len(seq) % 4)
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=5)
    case.beat([rows[3][1], rows[3][2], rows[4][1], filler_empty(case.rng)], flags=ERR_SOON)
    case.broken_rule = 1
    return case


def case_err_open33():
    case = Case("err_open33", 902)
    case.enable()
    case.standard_blocks(1)
    rows = error_prefix(case, 36)
    seq = [rows[r][0] for r in range(32)]
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=5)
    case.beat([rows[32][0], rows[0][1], rows[33][0], rows[1][1]], flags=ERR_SOON | STREAM_STOPS)
    for r in range(2, 14, 4):
        case.beat([rows[r][1], rows[r + 1][1], rows[r + 2][1], rows[r + 3][1]])
    case.broken_rule = 2
    return case


def case_err_window():
    case = Case("err_window", 903)
    case.enable()
    case.standard_blocks(1)
    rows = {r: row_groups(case.rng, r, 24) for r in list(range(12)) + list(range(64, 76)) + [128]}
    seq = [rows[r][0] for r in range(12)] + [rows[r][0] for r in range(64, 76)]
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=5)
    case.beat([rows[0][1], rows[128][0], rows[1][1], rows[2][1]], flags=ERR_SOON | STREAM_STOPS)
    for r in range(3, 11, 4):
        case.beat([rows[r][1], rows[r + 1][1], rows[r + 2][1], rows[r + 3][1]])
    case.broken_rule = 4
    return case


def case_err_duplicate():
    case = Case("err_duplicate", 904)
    case.enable()
    case.standard_blocks(1)
    rows = {r: row_groups(case.rng, r, 8) for r in range(8)}
    again = row_groups(case.rng, 5, 8)
    seq = [rows[0][0], rows[1][0], rows[2][0], rows[3][0], rows[5][0]]
    seq += [None] * 3
    case.slots(seq, first_kind=WORDS, first_arg=case.opening_words(), first_delay=5)
    case.beat([again[0], rows[6][0], rows[7][0], filler_empty(case.rng)], delay=12, flags=ERR_SOON)
    rows[4][0].job_end = True
    case.beat([rows[4][0], filler_empty(case.rng), filler_empty(case.rng), filler_empty(case.rng)], delay=40)
    case.broken_rule = 3
    return case


def misframe_case(name, seed, block_index, position, first):
    case = Case(name, seed)
    case.enable()
    for index in range(block_index + 1):
        words = case.new_block()
        firsts = [1, 0, 0, 0, 0, 0, 0, 0]
        flags = [0] * 8
        if index == block_index:
            firsts[position] = first
            flags[position] = ERR_WORD
        case.block(words, delay=20 if index else 0, firsts=firsts, flags=flags)
    return case


def all_cases():
    cases = [
        case_workload(),
        case_r1_open(),
        case_r1_window(),
        case_r1_two_windows(),
        case_r1_window_stall(),
        case_r2_boundary(),
        case_r2_single(),
        case_r2_late(),
        case_r2_fifo_switch(),
        random_case("r3_b2b", 401, [40, 41, 40], first_delay=0),
        case_r3_late(),
        case_r3_hold(),
        overrun_case("r3_overrun", 403, 0, ERR_SOON),
        case_r4_open(),
        choice_case("r4_fewest", 504, "fewest"),
        choice_case("r4_fewest_tie", 504, "tie"),
        choice_case("r4_loaded", 505, "loaded"),
        choice_case("r4_idle", 505, "idle"),
        case_r5("r5_switch", 502, True),
        case_r5("r5_one_job", 502, False),
        random_case("r6_random", 601, [1, 37, 130, 257, 2], empty_rate=0.15),
        case_r7_equal(),
        case_r5_small(),
        random_case("reset_small", 803, [300, 200], empty_rate=0.02, counts=[1, 1, 2, 3, 5, 8, 9]),
        planned_case("reset_traffic", 801, [200, 150, 120]),
        random_case("reset_check", 802, [40, 33]),
        case_reset_held(),
        planned_case("stall_planned", 851, [256, 300]),
        random_case("stall_random", 852, [64, 129, 3]),
        case_cfg("config_a", 861, [40, 24]),
        case_cfg("config_b", 862, [100, 60, 20]),
        case_err_same_beat(),
        case_err_open33(),
        case_err_window(),
        case_err_duplicate(),
        overrun_case("err_overrun", 905, 40, ERR_WORD),
        misframe_case("err_first_high", 906, 0, 4, 1),
        misframe_case("err_first_low", 907, 1, 0, 0),
    ]
    return cases


# Files

def header(case, what, width):
    return (f"// generated by model/gen_cases.py (python3 model/gen_cases.py), case {case.name}, seed {case.seed}: "
            f"{what}, {width} bits an entry, entry 0 holds the count\n")


def hex_line(value, bits):
    return f"{value:0{bits // 4}x}\n"


def write_case(case):
    base = os.path.join(CASES, case.name)
    with open(base + ".chain.hex", "w") as out:
        out.write(header(case, "chain words {wait[319:316], arg[315:296], delay[295:276], "
                               "flags[275:272], valid[258], cfg[257], first[256], data[255:0]}", CHAIN_BITS))
        out.write(hex_line(len(case.chain), CHAIN_BITS))
        for kind, arg, delay, flags, valid, cfg, first, data in case.chain:
            value = (kind << 316) | (arg << 296) | (delay << 276) | (flags << 272)
            value |= (valid << 258) | (cfg << 257) | (first << 256) | data
            out.write(hex_line(value, CHAIN_BITS))
    with open(base + ".wgt.hex", "w") as out:
        out.write(header(case, "weight beats {wait[575:572], arg[571:552], delay[551:532], "
                               "flags[531:528], beat[511:0]}", BEAT_BITS))
        out.write(hex_line(len(case.beats), BEAT_BITS))
        for kind, arg, delay, flags, beat in case.beats:
            value = (kind << 572) | (arg << 552) | (delay << 532) | (flags << 528) | beat
            out.write(hex_line(value, BEAT_BITS))
    with open(base + ".res.hex", "w") as out:
        out.write(header(case, "expected result beats {job_end[269], odd_valid[268], "
                               "pair[264:256], data[255:0]}", RESULT_BITS))
        out.write(hex_line(len(case.expected), RESULT_BITS))
        for result in case.expected:
            value = (int(result.job_end) << 269) | (int(result.odd_valid) << 268) | (result.pair << 256) | result.data
            out.write(hex_line(value, RESULT_BITS))


def main():
    os.makedirs(CASES, exist_ok=True)
    model.self_test()
    total = 0
    for case in all_cases():
        violation = case.finish()
        write_case(case)
        note = f", breaks {violation}" if violation else ""
        print(f"{case.name}: {len(case.beats)} beats, {len(case.chain)} chain words, "
              f"{len(case.expected)} result beats{note}")
        for suffix in (".chain.hex", ".wgt.hex", ".res.hex"):
            total += os.path.getsize(os.path.join(CASES, case.name + suffix))
    print(f"wrote {total / 1e6:.2f} MB to {os.path.relpath(CASES, ROOT)}")


if __name__ == "__main__":
    main()
