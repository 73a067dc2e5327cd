# Olathe-SAE reference model

from dataclasses import dataclass, field

LANES = 32
SLOTS = 4
NONZEROS = 8
WINDOW_ROWS = 64
MAX_ROWS = 1024
CANDIDATES = 4

REG_CTRL = 0x00
REG_ERR_CLEAR = 0x01

MASK32 = (1 << 32) - 1


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def wrap32(value):
    return value & MASK32


# Weight groups and beats

@dataclass
class Group:
    count: int = 0
    values: list = field(default_factory=list)
    columns: list = field(default_factory=list)
    row_end: bool = False
    job_end: bool = False
    row: int = 0
    filler: int = 0

    def is_empty(self):
        return self.count == 0 and not self.row_end

    def nonzeros(self):
        return list(zip(self.values[:self.count], self.columns[:self.count]))


def encode_group(group):
    word = 0
    for i in range(NONZEROS):
        if i < group.count:
            value, column = group.values[i], group.columns[i]
        else:
            # unused nonzeros carry filler, which the engine must ignore
            value = (group.filler >> (14 * i)) & 0xFF
            column = (group.filler >> (14 * i + 8)) & 0x3F
        word |= (value & 0xFF) << (14 * i)
        word |= (column & 0x3F) << (14 * i + 8)
    word |= (group.count & 0xF) << 112
    word |= int(group.row_end) << 116
    word |= int(group.job_end) << 117
    word |= (group.row & 0x3FF) << 118
    return word


def decode_group(word):
    count = (word >> 112) & 0xF
    values = [signed8(word >> (14 * i)) for i in range(NONZEROS)]
    columns = [(word >> (14 * i + 8)) & 0x3F for i in range(NONZEROS)]
    return Group(count=count, values=values, columns=columns,
                 row_end=bool((word >> 116) & 1), job_end=bool((word >> 117) & 1),
                 row=(word >> 118) & 0x3FF)


def empty_group(job_end=False, row=0, filler=0):
    return Group(count=0, row_end=False, job_end=job_end, row=row, filler=filler)


def encode_beat(groups):
    assert len(groups) == SLOTS
    beat = 0
    for slot, group in enumerate(groups):
        beat |= encode_group(group) << (128 * slot)
    return beat


def decode_beat(beat):
    return [decode_group((beat >> (128 * slot)) & ((1 << 128) - 1)) for slot in range(SLOTS)]


# Activation blocks and configuration words

def encode_block(activations):
    """activations[column][vector], signed INT8, 64 x 4; returns eight 256-bit words"""
    words = []
    for k in range(8):
        word = 0
        for c in range(8):
            for v in range(4):
                word |= (activations[8 * k + c][v] & 0xFF) << (32 * c + 8 * v)
        words.append(word)
    return words


def decode_block(words):
    activations = [[0] * 4 for _ in range(64)]
    for k, word in enumerate(words):
        for c in range(8):
            for v in range(4):
                activations[8 * k + c][v] = signed8(word >> (32 * c + 8 * v))
    return activations


def config_word(target, address, data, broadcast=False, extra=0):
    word = (target & 0x3F) | (int(broadcast) << 6) | ((address & 0xFF) << 8) | ((data & MASK32) << 16)
    # bit 7 and bits 255:48 are ignored by the engine
    return word | (extra & ~((1 << 48) - 1) & ((1 << 256) - 1)) | (extra & (1 << 7))


def config_taken(word, engine_id):
    return bool((word >> 6) & 1) or (word & 0x3F) == engine_id


# Jobs from a beat stream

def split_jobs(beats):
    """Groups of every job in stream order; empty slots are dropped"""
    jobs = [[]]
    for beat in beats:
        for group in decode_beat(beat):
            if not group.is_empty():
                jobs[-1].append(group)
            if group.job_end:
                jobs.append([])
    if not jobs[-1]:
        jobs.pop()
    return jobs


def row_sums(groups, activations):
    sums = {}
    for group in groups:
        acc = sums.setdefault(group.row, [0, 0, 0, 0])
        for value, column in group.nonzeros():
            for v in range(4):
                acc[v] += value * activations[column][v]
    return {row: [wrap32(s) for s in acc] for row, acc in sums.items()}


def pack_row(sums):
    word = 0
    for v in range(4):
        word |= wrap32(sums[v]) << (32 * v)
    return word


@dataclass
class ResultBeat:
    data: int
    pair: int
    odd_valid: bool
    job_end: bool


def job_result_beats(groups, activations):
    sums = row_sums(groups, activations)
    rows = len(sums)
    assert sorted(sums) == list(range(rows)), "rows are not a permutation"
    beats = []
    for pair in range((rows + 1) // 2):
        even = pack_row(sums[2 * pair])
        odd_valid = 2 * pair + 1 < rows
        odd = pack_row(sums[2 * pair + 1]) if odd_valid else 0
        beats.append(ResultBeat(data=even | (odd << 128), pair=pair, odd_valid=odd_valid,
                                job_end=(pair == (rows + 1) // 2 - 1)))
    return beats


def result_beats(beats, blocks):
    """Expected result beats of a whole stream; blocks[j] is the word list of block j"""
    expected = []
    for job, groups in enumerate(split_jobs(beats)):
        expected.extend(job_result_beats(groups, decode_block(blocks[job])))
    return expected


# Stream rules

@dataclass
class Violation:
    rule: int
    beat: int
    slot: int
    text: str

    def __str__(self):
        return f"rule {self.rule} broken at beat {self.beat} slot {self.slot}: {self.text}"


def check_stream(beats, lanes=LANES):
    """Returns the first broken stream rule, or None for a legal stream"""
    job = 0
    open_rows = {}
    seen_rows = set()
    window_base = 0
    window_ended = {}
    last_first_window = -1

    # count rows per window up front, so that the last group of a window is known
    window_total = {}
    base = 0
    for groups in split_jobs(beats):
        rows = {g.row for g in groups}
        for row in rows:
            window = base + row // WINDOW_ROWS
            window_total[window] = window_total.get(window, 0) + 1
        base += (max(rows) // WINDOW_ROWS + 1) if rows else 0

    for beat_index, beat in enumerate(beats):
        rows_in_beat = set()
        for slot, group in enumerate(decode_beat(beat)):
            where = (beat_index, slot)
            if group.count > NONZEROS:
                return Violation(0, *where, f"count {group.count} over {NONZEROS}")
            if not group.is_empty():
                key = group.row
                if (job, key) in rows_in_beat:
                    return Violation(1, *where, f"two groups of row {key} in one beat")
                rows_in_beat.add((job, key))
                if key >= MAX_ROWS:
                    return Violation(3, *where, f"row {key} over {MAX_ROWS - 1}")
                window = window_base + key // WINDOW_ROWS
                if key not in open_rows:
                    if key in seen_rows:
                        return Violation(3, *where, f"row {key} appears twice in job {job}")
                    if len(open_rows) >= lanes:
                        return Violation(2, *where, f"new row {key} with {lanes} rows open")
                    if window > last_first_window + 1 or window < last_first_window:
                        return Violation(3, *where, f"row {key} of window {window} starts out of window order")
                    for older in range(window - 1):
                        if window_ended.get(older, 0) < window_total.get(older, 0):
                            return Violation(4, *where, f"row {key} of window {window} before window {older} ended")
                    last_first_window = max(last_first_window, window)
                    seen_rows.add(key)
                    open_rows[key] = window
                if group.row_end:
                    del open_rows[key]
                    window_ended[window] = window_ended.get(window, 0) + 1
            if group.job_end:
                if not group.row_end:
                    return Violation(5, *where, "job end on a group that does not end a row")
                if open_rows:
                    return Violation(5, *where, f"job {job} ends with rows {sorted(open_rows)[:4]} open")
                if seen_rows and sorted(seen_rows) != list(range(len(seen_rows))):
                    return Violation(3, *where, f"rows of job {job} are not 0 to N-1")
                if seen_rows:
                    window_base += max(seen_rows) // WINDOW_ROWS + 1
                job += 1
                seen_rows = set()
    if open_rows or seen_rows:
        return Violation(5, len(beats) - 1, SLOTS - 1, f"stream ends inside job {job}")
    return None


# Arbiter

def choose_candidates(eligible, queued, in_use=(), count=CANDIDATES):
    """Next candidate list: eligible lanes not in use, fewest queued nonzeros, ties to lower lane"""
    free = [lane for lane in range(len(queued)) if eligible[lane] and lane not in in_use]
    free.sort(key=lambda lane: (queued[lane], lane))
    return free[:count]


# Self-test

def self_test():
    import random
    rng = random.Random(7)

    group = Group(count=5, values=[-128, 127, -1, 3, 0, 9, 9, 9], columns=[63, 0, 17, 8, 2, 1, 1, 1],
                  row_end=True, job_end=False, row=1023, filler=rng.getrandbits(112))
    back = decode_group(encode_group(group))
    assert back.count == 5 and back.row == 1023 and back.row_end and not back.job_end
    assert back.nonzeros() == group.nonzeros()

    activations = [[rng.randrange(-128, 128) for _ in range(4)] for _ in range(64)]
    assert decode_block(encode_block(activations)) == activations

    queued = [5, 0, 0, 3, 0, 8, 0, 0]
    eligible = [True, True, True, True, False, True, True, True]
    assert choose_candidates(eligible, queued) == [1, 2, 6, 7]
    assert choose_candidates(eligible, queued, in_use=[1, 2, 6, 7]) == [3, 0, 5]
    assert choose_candidates([False] * 8, queued) == []

    # two rows, one job; row 1 has two groups
    g0 = Group(count=1, values=[2], columns=[0], row_end=True, row=0)
    g1 = Group(count=1, values=[-3], columns=[1], row_end=False, row=1)
    g2 = Group(count=0, row_end=True, job_end=True, row=1)
    beats = [encode_beat([g0, g1, empty_group(), empty_group()]),
             encode_beat([g2, empty_group(), empty_group(), empty_group()])]
    assert check_stream(beats) is None
    activations = [[0] * 4 for _ in range(64)]
    activations[0] = [1, -1, 100, -128]
    activations[1] = [5, 0, -7, 127]
    expected = job_result_beats(split_jobs(beats)[0], activations)
    assert len(expected) == 1 and expected[0].odd_valid and expected[0].job_end
    assert expected[0].data & MASK32 == 2
    assert (expected[0].data >> 96) & MASK32 == wrap32(-256)
    assert (expected[0].data >> 128) & MASK32 == wrap32(-15)

    # broken streams name their rule
    twice = [encode_beat([g1, Group(count=1, values=[1], columns=[0], row_end=True, row=1),
                          empty_group(job_end=True), empty_group()])]
    assert check_stream(twice).rule == 1
    opened = [encode_beat([Group(count=1, values=[1], columns=[0], row=r) for r in range(4 * b, 4 * b + 4)])
              for b in range(9)]
    assert check_stream(opened, lanes=32).rule == 2
    unfinished = [encode_beat([g1, empty_group(), empty_group(), empty_group()])]
    assert check_stream(unfinished).rule == 5
    empty_end = [encode_beat([g0, empty_group(job_end=True), empty_group(), empty_group()])]
    assert check_stream(empty_end).rule == 5
    print("sae_model self-test passed")


if __name__ == "__main__":
    self_test()
