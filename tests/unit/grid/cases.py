"""Cases for the grid testbench, and the check of its log against the model.

    cases.py generate FOLDER [TALKERS]  writes one folder a case and cases.txt
    cases.py check CASE_FOLDER LOG      exits 1 on any difference
"""

import math
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import kernels  # noqa: E402
import search  # noqa: E402

PAIRS = kernels.pairs()
RING_GAP = 128


def bank_of(pair):
    return 2 * (pair >= 14) + (pair % 2)


def base_of(pair):
    return 32 * ((pair % 14) >> 1)


def pack_delays(delays):
    return sum((d & 0xFF) << (8 * m) for m, d in enumerate(delays))


def unpack_delays(word):
    return [(word >> (8 * m)) & 0xFF for m in range(8)]


def random_gcc(rng):
    store = []
    extremes = [-32768, 32767, -32767, 0, -1, 1]
    for _ in PAIRS:
        lags = {}
        for lag in range(-16, 17):
            lags[lag] = rng.choice(extremes) if rng.random() < 0.1 else rng.randint(-32768, 32767)
        store.append(kernels.gcc_words(lags))
    return store


def smooth_table(rng):
    """Delays of a circular array: neighbouring points have neighbouring delays."""
    table = []
    for point in range(1024):
        azimuth = point & 0x3F
        elevation = (point >> 6) & 0x3
        range_index = point >> 8
        scale = 100 * math.cos(math.radians(15 * elevation)) * (0.6 + 0.13 * range_index)
        delays = []
        for m in range(8):
            angle = 2 * math.pi * (azimuth / 64 - m / 8)
            near_field = 6 * range_index * ((m % 3) - 1)
            delays.append(max(0, min(255, round(128 + scale * math.cos(angle)) + near_field + rng.randint(-1, 1))))
        table.append(delays)
    return table


def peak_gcc(rng, delays):
    """A talker at the given delays: each pair's GCC peaks at its own lag."""
    store = []
    for i, j in PAIRS:
        centre = max(-16.0, min(16.0, (delays[i] - delays[j]) / 8))
        lags = {}
        for lag in range(-16, 17):
            value = 14000 * math.exp(-((lag - centre) ** 2) / 2.0) + rng.randint(-600, 600)
            lags[lag] = max(-32768, min(32767, round(value)))
        store.append(kernels.gcc_words(lags))
    return store


def edge_points(table):
    """Points whose pair lags reach +-127, +-128, +-129 and +-255 eighths."""
    table[8] = [0, 127, 128, 129, 255, 0, 1, 254]
    table[12] = [255, 128, 127, 126, 0, 255, 254, 1]
    table[16] = [128, 0, 255, 1, 127, 129, 256 - 127, 127]
    table[513] = [0, 255, 127, 129, 128, 0, 255, 0]
    table[1000] = [255, 0, 128, 126, 127, 255, 0, 129]


def gcc_lines(rng, store):
    """Lane-style writes: whole words or two half-word writes with junk in the other half."""
    per_bank = [[] for _ in range(4)]
    for pair, words in enumerate(store):
        bank = bank_of(pair)
        for w, word in enumerate(words):
            address = base_of(pair) + w
            if rng.random() < 0.5:
                per_bank[bank].append((3, address, word))
            else:
                junk = rng.getrandbits(32)
                per_bank[bank].append((1, address, (junk & 0xFFFF0000) | (word & 0xFFFF)))
                per_bank[bank].append((2, address, (word & 0xFFFF0000) | (junk & 0xFFFF)))
    for writes in per_bank:
        rng.shuffle(writes)
    lines = []
    while any(per_bank):
        line = 0
        for bank in range(4):
            if per_bank[bank] and rng.random() < 0.8:
                half, address, data = per_bank[bank].pop()
                line |= ((1 << 63) | (half << 40) | (address << 32) | data) << (64 * bank)
        lines.append(line)
    return lines


def pass_events(rng, pass_index, count, chooser):
    """Ring writes during a pass, RING_GAP + 1 cycles apart, so that they meet every phase of the reads."""
    events = []
    offset = 40 + rng.randint(0, 6)
    for k in range(count):
        point, delays = chooser(k, offset)
        events.append((pass_index, offset, point, pack_delays(delays)))
        offset += RING_GAP + 1
    return events


def near_read(offset, ahead):
    """A coarse point in the macro that the pass reads at this offset, a few points before or after it."""
    index = min(255, offset // 7)
    low = index & ~63
    if ahead and index + 4 <= low + 63:
        return 4 * min(low + 63, index + 4 + (offset % 13))
    if index - 4 >= low:
        return 4 * max(low, index - 4 - (offset % 13))
    return 4 * min(low + 63, index + 4)


def two_peak_gcc(rng, first, second, level):
    """Two talkers: the sum of two peaked stores, the second scaled by level."""
    loud = peak_gcc(rng, first)
    quiet = peak_gcc(rng, second)
    store = []
    for loud_words, quiet_words in zip(loud, quiet):
        words = []
        for a, b in zip(loud_words, quiet_words):
            halves = []
            for shift in (0, 16):
                x = ((a >> shift) & 0xFFFF) - (((a >> shift) & 0x8000) << 1)
                y = ((b >> shift) & 0xFFFF) - (((b >> shift) & 0x8000) << 1)
                halves.append(max(-32768, min(32767, round(x / 2 + level * y / 2))) & 0xFFFF)
            words.append(halves[0] | halves[1] << 16)
        store.append(words)
    return store


def make_case(name, seed):
    rng = random.Random(seed)
    events = []
    passes = 2
    abort = 0

    late_abort = name == "late_abort"
    if name == "abort":
        name = "random"
        passes = 3
        abort = 1000
    elif late_abort:
        name = "two_talkers"

    if name == "random":
        store = random_gcc(rng)
        table = [[rng.randint(0, 255) for _ in range(8)] for _ in range(1024)]
        edge_points(table)

        def chooser(k, offset):
            if offset > 1800:
                return rng.randint(0, 1023), [rng.randint(0, 255) for _ in range(8)]
            return near_read(offset, k % 2 == 0), [rng.randint(0, 255) for _ in range(8)]
        events = pass_events(rng, 0, 15, chooser) + pass_events(rng, 1, 15, chooser)
        if abort:
            # the processing reset comes in the cycle after a ring write, which must still land
            events = [e for e in events if e[0] == 1 or e[1] < 1000]
            abort = max(e[1] for e in events if e[0] == 0) + 1

    elif name in ("peak", "edge_low", "edge_high"):
        table = smooth_table(rng)
        edge_points(table)
        talker = {"peak": 2 * 64 + 37 + 256, "edge_low": 1, "edge_high": 1022}[name]
        exact = list(table[talker])
        store = peak_gcc(rng, exact)
        table[talker] = [max(0, min(255, d + rng.choice([-3, 3]))) for d in exact]
        fine = talker + (1 if talker % 4 != 3 else -1)

        def chooser(k, offset):
            # an early write gives a fine neighbour of the talker its exact delays
            if k == 1:
                return fine, exact
            if k == 14:
                return fine ^ 2, exact
            target = near_read(offset, k % 2 == 0)
            return target, [max(0, min(255, d + rng.randint(-8, 8))) for d in table[target]]
        events = pass_events(rng, 0, 15, chooser)

    elif name == "ties":
        lags = {lag: 1234 for lag in range(-16, 17)}
        store = [kernels.gcc_words(lags) for _ in PAIRS]
        table = [[rng.randint(0, 255) for _ in range(8)] for _ in range(1024)]
        passes = 1

    elif name == "peak_ties":
        table = smooth_table(rng)
        talker = 3 * 64 + 20 + 512
        store = peak_gcc(rng, table[talker])
        for point in (200, 404, 201, 403, 612, talker - 2):
            table[point] = list(table[talker])
        passes = 1

    elif name in ("two_talkers", "row_start"):
        table = smooth_table(rng)
        if name == "two_talkers":
            first, second = 1 * 64 + 10 + 256, 0 * 64 + 41 + 512
        else:
            first, second = 2 * 64 + 0 + 256, 2 * 64 + 30 + 256
        store = two_peak_gcc(rng, table[first], table[second], 0.7)
        passes = 1

    else:
        raise ValueError(name)

    if late_abort:
        # the processing reset comes after the entry scan has found a second point
        passes = 2
        abort = 1950

    return {"store": store, "table": table, "events": events, "passes": passes,
            "lines": gcc_lines(rng, store), "abort": abort}


CASES = [("random", 1), ("peak", 2), ("edge_low", 3), ("edge_high", 4), ("ties", 5), ("peak_ties", 6),
         ("abort", 7)]

# the final revision: every case above at SEPARATION 0, then these
DUAL_CASES = [("random", 11, 9), ("random", 12, 40), ("ties", 13, 8), ("peak", 14, 1), ("peak", 15, 4),
              ("edge_low", 16, 61), ("edge_high", 17, 33), ("peak_ties", 18, 16), ("two_talkers", 19, 16),
              ("two_talkers", 20, 31), ("row_start", 21, 61), ("row_start", 22, 3), ("row_start", 23, 12),
              ("late_abort", 24, 16)]


def generate(folder, talkers=1):
    listing = []
    runs = [(name, seed, 0) for name, seed in CASES]
    if talkers == 2:
        runs += DUAL_CASES
    for name, seed, separation in runs:
        case = make_case(name, seed)
        path = os.path.join(folder, f"{name}_{seed}")
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "gcc.hex"), "w") as out:
            out.writelines(f"{line:064x}\n" for line in case["lines"])
        with open(os.path.join(path, "table.hex"), "w") as out:
            out.writelines(f"{pack_delays(d):016x}\n" for d in case["table"])
        with open(os.path.join(path, "events.hex"), "w") as out:
            for pass_index, offset, point, data in case["events"]:
                out.write(f"{(pass_index << 112) | (offset << 96) | (point << 64) | data:032x}\n")
        with open(os.path.join(path, "store.txt"), "w") as out:
            for words in case["store"]:
                out.write(" ".join(f"{w:08x}" for w in words) + "\n")
        with open(os.path.join(path, "separation.txt"), "w") as out:
            out.write(f"{separation} {talkers}\n")
        listing.append(f"{path} {len(case['lines'])} {len(case['events'])} {case['passes']} {case['abort']} "
                       f"{separation}")
    with open(os.path.join(folder, "cases.txt"), "w") as out:
        out.write("\n".join(listing) + "\n")


class ReadTable:
    """The delay table as each read saw it: the n-th look-up of a point gets its n-th read."""

    def __init__(self, reads):
        self.words = {}
        for point, word in reads:
            self.words.setdefault(point, []).append(word)
        self.used = {}
        self.order = []

    def __getitem__(self, point):
        n = self.used.get(point, 0)
        self.used[point] = n + 1
        self.order.append(point)
        if n >= len(self.words.get(point, [])):
            raise LookupError(f"model reads point {point} {n + 1} times, the design fewer")
        return unpack_delays(self.words[point][n])


def check(folder, log_path):
    with open(os.path.join(folder, "store.txt")) as source:
        store = [[int(w, 16) for w in line.split()] for line in source]
    with open(os.path.join(folder, "separation.txt")) as source:
        separation, talkers = (int(field) for field in source.read().split())
    events = []
    passes = []
    aborts = []
    scores = []
    ended = False
    failures = []
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("READ", "WRITE", "DTWE"):
                cycle = int(fields[1])
                point = int(fields[2])
                data = int(fields[3], 16) if kind != "READ" else None
                events.append((cycle, kind, point, data))
            elif kind == "SCORE":
                scores.append((int(fields[2]), int(fields[3])))
            elif kind == "DONE":
                second = (int(fields[5]), int(fields[6]), int(fields[7]))
                passes.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), scores, second))
                scores = []
            elif kind == "ABORT":
                aborts.append(int(fields[1]))
                scores = []
            elif kind in ("HOLD_ERROR", "RESET_ERROR", "TIMEOUT"):
                failures.append(line.strip())
            elif kind == "END":
                ended = True
    if not ended:
        failures.append("the simulation did not reach its end")

    # every ring write lands whole, in the first cycle without a read of its macro
    reads_by_cycle = {}
    for cycle, kind, point, _ in events:
        if kind == "READ":
            reads_by_cycle.setdefault(cycle, set()).add(point >> 8)
    requests = [(c, p, d) for c, k, p, d in events if k == "DTWE"]
    writes = [(c, p, d) for c, k, p, d in events if k == "WRITE"]
    if len(requests) != len(writes):
        failures.append(f"{len(requests)} ring writes but {len(writes)} table writes")
    for (request_cycle, point, data), (write_cycle, written_point, written) in zip(requests, writes):
        due = request_cycle + 1
        while (point >> 8) in reads_by_cycle.get(due, set()):
            due += 1
        if (write_cycle, written_point, written) != (due, point, data):
            failures.append(f"ring write of point {point} at cycle {request_cycle}: expected cycle {due} "
                            f"data {data:016x}, got point {written_point} cycle {write_cycle} data {written:016x}")
    for cycle, point, _ in writes:
        if (point >> 8) in reads_by_cycle.get(cycle, set()):
            failures.append(f"cycle {cycle}: write and read on macro {point >> 8}")

    # table as seen by every read
    table = {}
    reads = []
    for cycle, kind, point, data in sorted(events, key=lambda e: (e[0], e[1] != "WRITE")):
        if kind == "WRITE":
            table[point] = data
        elif kind == "READ":
            if point not in table:
                failures.append(f"cycle {cycle}: point {point} read before it was written")
            reads.append((cycle, point, table.get(point, 0)))

    # reads of an aborted pass are dropped
    boundaries = sorted([(c, None) for c in aborts] + [(p[0], p) for p in passes], key=lambda b: b[0])
    last = -1
    for index, (end, finished) in enumerate(boundaries):
        pass_reads = [(p, w) for c, p, w in reads if last < c <= end]
        last = end
        if finished is None:
            print(f"aborted pass: {len(pass_reads)} points read")
            continue
        _, cycles, best_point, best_score, rtl_scores, second = finished
        view = ReadTable(pass_reads)
        model_scores = []

        def logged(gcc_store, delays):
            value = search.signed24(kernels.score(gcc_store, delays))
            model_scores.append((view.order[len(model_scores)], value))
            return value

        want_second = (0, 0, 0)
        try:
            if talkers == 2:
                (want_point, want_score), far = search.search_two(store, view, separation, score=logged)
                if far is not None:
                    want_second = (1, far[0], far[1])
            else:
                want_point, want_score = search.search(store, view, score=logged)
        except LookupError as error:
            failures.append(f"pass {index}: {error}")
            want_point, want_score = None, None
        if model_scores != rtl_scores:
            for k, (want, got) in enumerate(zip(model_scores, rtl_scores)):
                if want != got:
                    failures.append(f"pass {index}, point {k}: model {want}, design {got}")
                    break
            if want_point is not None and len(model_scores) != len(rtl_scores):
                failures.append(f"pass {index}: model scores {len(model_scores)} points, design {len(rtl_scores)}")
        if len(pass_reads) != len(rtl_scores):
            failures.append(f"pass {index}: {len(pass_reads)} reads, {len(rtl_scores)} scores")
        if want_point is not None and (best_point, best_score) != (want_point, want_score):
            failures.append(f"pass {index}: best {best_point} {best_score}, model {want_point} {want_score}")
        if want_point is not None and second != want_second:
            failures.append(f"pass {index}: second {second}, model {want_second}")
        line = f"pass {index}: {len(rtl_scores)} points, {cycles} cycles, best {best_point} score {best_score}"
        if talkers == 2:
            line += f", separation {separation}, second {second[1]} score {second[2]}" if second[0] else \
                f", separation {separation}, no second"
        print(line)
    if any(c > last for c, _, _ in reads):
        failures.append("reads after the last pass")
    if not passes:
        failures.append("no pass finished")

    for failure in failures[:20]:
        print("MISMATCH", failure)
    return not failures


def main():
    if sys.argv[1] == "generate":
        generate(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1)
        return 0
    return 0 if check(sys.argv[2], sys.argv[3]) else 1


if __name__ == "__main__":
    sys.exit(main())
