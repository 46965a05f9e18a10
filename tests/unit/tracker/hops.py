"""Hop sequences for the tracker testbench, and the check of its log against the model.

    hops.py generate FILE COUNT SEED
    hops.py check FILE LOG
"""

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import tracker  # noqa: E402


def parameters(rng):
    return {
        "score_min": rng.choice([0, 0, 1, -5, 1000, 0x7FFFFF, -0x800000, rng.randint(-0x800000, 0x7FFFFF)]),
        "jump_dist": rng.choice([0, 1, 4, 4, 10, 63, rng.randint(0, 63)]),
        "jump_hops": rng.choice([0, 1, 2, 2, 3, 15, rng.randint(0, 15)]),
        "hold_hops": rng.choice([0, 1, 3, 3, 5, 15, rng.randint(0, 15)]),
        "smooth_shift": rng.randint(0, 7),
    }


def generate(path, count, seed):
    rng = random.Random(seed)
    settings = parameters(rng)
    azimuth, elevation, range_index = rng.randint(0, 63), rng.randint(0, 3), rng.randint(0, 3)
    lines = []
    for index in range(count):
        if rng.random() < 0.03:
            settings = parameters(rng)
        if rng.random() < 0.01:
            settings = dict(settings, **{key: rng.choice([0, 15]) for key in ("jump_hops", "hold_hops")})

        # a talker that drifts, jumps and pauses
        roll = rng.random()
        if roll < 0.08:
            azimuth = rng.randint(0, 63)
        elif roll < 0.12:
            elevation, range_index = rng.randint(0, 3), rng.randint(0, 3)
        else:
            azimuth = max(0, min(63, azimuth + rng.randint(-3, 3)))
        point = (range_index << 8) | (elevation << 6) | azimuth
        if rng.random() < 0.15:
            point = rng.randint(0, 1023)
        processed = rng.random() < 0.8
        base = settings["score_min"]
        score = rng.choice([base, base - 1, base + 1, rng.randint(-0x800000, 0x7FFFFF),
                            base + rng.randint(0, 5000), base - rng.randint(0, 5000)])
        score = max(-0x800000, min(0x7FFFFF, score))
        reset = index > 0 and rng.random() < 0.005
        gap = rng.randint(0, 3)

        word = (int(reset) << 100) | (int(processed) << 99) | (point << 88)
        word |= (settings["score_min"] & 0xFFFFFF) << 64
        word |= settings["jump_dist"] << 40 | settings["jump_hops"] << 32 | settings["hold_hops"] << 28
        word |= settings["smooth_shift"] << 24 | gap << 16 | (score & 0xFFFFFF)
        lines.append(f"{word:032x}\n")
    with open(path, "w") as out:
        out.writelines(lines)


def check(path, log_path):
    with open(path) as source:
        words = [int(line, 16) for line in source]
    results = {}
    failures = []
    ended = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if fields and fields[0] == "HOP":
                results[int(fields[1])] = tuple(int(f) for f in fields[2:])
            elif fields and fields[0] == "RESET":
                if tuple(int(f) for f in fields[2:]) != (0, 0, 0, 0):
                    failures.append(f"hop {fields[1]}: outputs not cleared by reset")
            elif fields and fields[0] == "HOLD_ERROR":
                failures.append(f"hop {fields[1]}: outputs changed without an update")
            elif fields and fields[0] == "END":
                ended = True
    if not ended:
        failures.append("the simulation did not reach its end")

    model = tracker.Tracker()
    counts = {}
    for index, word in enumerate(words):
        if (word >> 100) & 1:
            model = tracker.Tracker()
        model.score_min = tracker.signed24(word >> 64)
        model.jump_dist = (word >> 40) & 0x3F
        model.jump_hops = (word >> 32) & 0xF
        model.hold_hops = (word >> 28) & 0xF
        model.smooth_shift = (word >> 24) & 0x7
        processed = bool((word >> 99) & 1)
        flags = model.update(processed, (word >> 88) & 0x3FF, word & 0xFFFFFF)
        want = (int(model.valid), model.track_point, model.az_f, flags)
        for bit in range(8):
            counts[bit] = counts.get(bit, 0) + ((flags >> bit) & 1)
        got = results.get(index)
        if got != want:
            failures.append(f"hop {index}: design {got}, model {want} (valid, track_point, az_f, flags)")
    print(f"{len(words)} hops, flag counts {[counts.get(b, 0) for b in range(8)]}")
    for failure in failures[:20]:
        print("MISMATCH", failure)
    return not failures


def main():
    if sys.argv[1] == "generate":
        generate(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
        return 0
    return 0 if check(sys.argv[2], sys.argv[3]) else 1


if __name__ == "__main__":
    sys.exit(main())
