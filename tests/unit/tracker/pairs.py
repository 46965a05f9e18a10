"""Hop sequences for the two-track testbench, and the check of its log against the model.

    pairs.py generate FILE COUNT SEED
    pairs.py directed FILE
    pairs.py check FILE LOG
"""

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import tracker  # noqa: E402

FIELDS = [("processed", 1), ("found", 1), ("first_point", 10), ("first_score", 24), ("second_point", 10),
          ("second_score", 24), ("score_min", 24), ("late_score_min", 24), ("jump_dist", 6), ("late_jump_dist", 6),
          ("separation", 6), ("jump_hops", 4), ("hold_hops", 4), ("smooth_shift", 3)]


def pack(hop):
    word, shift = 0, 0
    for name, width in FIELDS:
        word |= (hop[name] & ((1 << width) - 1)) << shift
        shift += width
    return word


def unpack(word):
    hop, shift = {}, 0
    for name, width in FIELDS:
        hop[name] = (word >> shift) & ((1 << width) - 1)
        shift += width
    return hop


def generate(path, count, seed):
    rng = random.Random(seed)
    talkers = [rng.randint(0, 63), rng.randint(0, 63)]
    settings = {}

    def new_settings():
        settings.update(score_min=rng.choice([0, 1000, -5, rng.randint(-0x800000, 0x7FFFFF)]) & 0xFFFFFF,
                        jump_dist=rng.choice([0, 2, 4, 4, 10, 63]), jump_hops=rng.choice([0, 1, 2, 2, 3, 15]),
                        hold_hops=rng.choice([0, 1, 3, 3, 15]), smooth_shift=rng.randint(0, 7),
                        separation=rng.choice([0, 0, 8, 12, 16, 40, rng.randint(1, 63)]))

    new_settings()
    lines = []
    for _ in range(count):
        if rng.random() < 0.03:
            new_settings()

        # two talkers that drift, swap loudness, pause and jump
        for t in range(2):
            roll = rng.random()
            if roll < 0.05:
                talkers[t] = rng.randint(0, 63)
            else:
                talkers[t] = max(0, min(63, talkers[t] + rng.randint(-3, 3)))
        order = talkers if rng.random() < 0.6 else talkers[::-1]
        points = [rng.randint(0, 15) << 6 | azimuth for azimuth in order]
        base = tracker.signed24(settings["score_min"])
        scores = [max(-0x800000, min(0x7FFFFF, rng.choice([base, base - 1, base + rng.randint(0, 4000),
                                                            base - rng.randint(1, 4000)]))) for _ in range(2)]
        hop = dict(settings, processed=int(rng.random() < 0.85), found=int(rng.random() < 0.7),
                   first_point=points[0], first_score=scores[0], second_point=points[1], second_score=scores[1],
                   late_score_min=rng.randint(0, 0xFFFFFF), late_jump_dist=rng.randint(0, 63))
        if settings["separation"] == 0:
            hop["found"] = 0
        lines.append(f"{pack(hop):048x}\n")
    with open(path, "w") as out:
        out.writelines(lines)


def directed(path):
    """One valid candidate between two valid tracks, at azimuth distances on both sides of 32."""
    settings = dict(score_min=0, late_score_min=0x800000, jump_dist=4, late_jump_dist=63, separation=16,
                    jump_hops=15, hold_hops=15, smooth_shift=0)
    tracks = dict(processed=1, found=1, first_point=0, first_score=100, second_point=20, second_score=100)
    lines = []
    for azimuth in (40, 10, 63, 33, 5, 31):
        lines.append(tracks)
        lines.append(dict(processed=1, found=0, first_point=azimuth, first_score=100, second_point=azimuth ^ 21,
                          second_score=100))
        lines.append(tracks)
        lines.append(dict(processed=1, found=1, first_point=azimuth ^ 21, first_score=-1, second_point=azimuth,
                          second_score=100))
    with open(path, "w") as out:
        out.writelines(f"{pack(dict(settings, **hop)):048x}\n" for hop in lines)


def expected(words):
    tracks = [tracker.Tracker(), tracker.Tracker()]
    pair = tracker.TrackPair()
    pair.tracks = tracks
    for index, word in enumerate(words):
        hop = unpack(word)
        pair.score_min = hop["score_min"]
        for state in tracks:
            state.score_min = tracker.signed24(hop["score_min"])
            state.jump_dist = hop["jump_dist"]
            state.jump_hops = hop["jump_hops"]
            state.hold_hops = hop["hold_hops"]
            state.smooth_shift = hop["smooth_shift"]
        processed = bool(hop["processed"])
        refined = (None, None)
        if processed:
            first = (hop["first_point"], tracker.signed24(hop["first_score"]))
            second = (hop["second_point"], tracker.signed24(hop["second_score"])) if hop["found"] else None
            refined = (first, second)
        exchanged, given, flags = pair.update(processed, refined, hop["separation"])
        points = [c if c is not None else (0, 0) for c in given]
        yield index, (int(exchanged), flags[0], flags[1], tracks[0].track_point, tracks[1].track_point,
                      tracks[0].az_f, tracks[1].az_f, points[0][0], points[0][1] & 0xFFFFFF,
                      points[1][0], points[1][1] & 0xFFFFFF)


def check(path, log_path):
    with open(path) as source:
        words = [int(line, 16) for line in source]
    results = {}
    ended = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if fields and fields[0] == "HOP":
                results[int(fields[1])] = tuple(int(f) for f in fields[2:])
            elif fields and fields[0] == "END":
                ended = True
    failures = []
    if not ended:
        failures.append("the simulation did not reach its end")
    exchanges = 0
    for index, want in expected(words):
        got = results.get(index)
        exchanges += want[0]
        if got != want:
            failures.append(f"hop {index}: design {got}, model {want}")
    for failure in failures[:10]:
        print("MISMATCH", failure)
    print(f"{len(words)} hops, {exchanges} exchanged, {len(failures)} mismatches")
    return not failures


def main():
    if sys.argv[1] == "generate":
        generate(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
        return 0
    if sys.argv[1] == "directed":
        directed(sys.argv[2])
        return 0
    return 0 if check(sys.argv[2], sys.argv[3]) else 1


if __name__ == "__main__":
    sys.exit(main())
