#!/usr/bin/env python3
"""Cycle-by-cycle stimulus and expected output of the fft512 unit test.

stimulus.hex holds one word a cycle: bit 34 ends the run, bit 33 holds reset,
bit 32 is in_first, then in_re and in_im. expected.hex holds one word a cycle:
bit 42 asks for out_bin and the data to be compared, bit 41 is out_first, then
out_bin, out_re and out_im. out_first is compared in every cycle.
"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import kernels  # noqa: E402

LATENCY = 529
FRAME = kernels.FRAME


def full_scale(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(FRAME)]


def extremes(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(FRAME)]


def small(rng):
    return [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(FRAME)]


def impulse(position, value):
    frame = [(0, 0)] * FRAME
    frame[position] = value
    return frame


def constant(value):
    return [value] * FRAME


def tone(bin_index, amplitude, phase=0.0, real=False):
    frame = []
    for n in range(FRAME):
        angle = 2 * math.pi * bin_index * n / FRAME + phase
        re = max(-32768, min(32767, round(amplitude * math.cos(angle))))
        im = 0 if real else max(-32768, min(32767, round(amplitude * math.sin(angle))))
        frame.append((re, im))
    return frame


def frames_back_to_back(rng):
    repeated = full_scale(rng)
    return [
        ("random", full_scale(rng)),
        ("impulse at 0", impulse(0, (32767, 0))),
        ("impulse at 0, both -32768", impulse(0, (-32768, -32768))),
        ("impulse at 137", impulse(137, (12345, -32768))),
        ("impulse at 511", impulse(511, (-32768, 32767))),
        ("all -32768", constant((-32768, -32768))),
        ("all (-32768, 32767)", constant((-32768, 32767))),
        ("all (32767, -32768)", constant((32767, -32768))),
        ("halves -32768 and 32767", [(-32768, -32768)] * 256 + [(32767, 32767)] * 256),
        ("halves 32767 and -32768", [(32767, -32768)] * 256 + [(-32768, 32767)] * 256),
        ("tone bin 5", tone(5, 32767)),
        ("tone bin 300", tone(300, 32767, 0.7)),
        ("real tone bin 17", tone(17, 32767, real=True)),
        ("real tone bin 255", tone(255, 30000, 1.1, real=True)),
        ("tone bin 256", tone(256, 32767)),
        ("extremes", extremes(rng)),
        ("alternating", [((32767, -32768) if n % 2 else (-32768, 32767)) for n in range(FRAME)]),
        ("small", small(rng)),
        ("predecessor all -32768", constant((-32768, -32768))),
        ("repeated frame", repeated),
        ("predecessor random", full_scale(rng)),
        ("repeated frame", repeated),
        ("extremes", extremes(rng)),
        ("random", full_scale(rng)),
        ("tone bin 511", tone(511, 32767, 0.3)),
        ("random", full_scale(rng)),
    ]


class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.stimulus = []
        self.expected = []
        self.frames = 0

    def grow(self, cycles):
        while len(self.stimulus) < cycles:
            self.stimulus.append([0, 0, self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767)])
        while len(self.expected) < cycles:
            self.expected.append([0, 0, 0, 0, 0])

    def idle(self, cycles):
        self.grow(len(self.stimulus) + cycles)

    def reset(self, cycles):
        start = len(self.stimulus)
        self.idle(cycles)
        for cycle in range(start, start + cycles):
            self.stimulus[cycle][0] = 1

    def frame(self, samples, checked=True):
        start = len(self.stimulus)
        self.grow(start + FRAME)
        for n, (re, im) in enumerate(samples):
            self.stimulus[start + n] = [0, 1 if n == 0 else 0, re, im]
        if not checked:
            return
        self.grow(start + LATENCY + FRAME)
        result = kernels.fft512(samples)
        for p, (re, im) in enumerate(result):
            self.expected[start + LATENCY + p] = [1, 1 if p == 0 else 0, kernels.bitrev9(p), re, im]
        self.frames += 1

    def write(self, folder):
        self.grow(len(self.stimulus) + 1)
        with open(folder / "stimulus.hex", "w") as file:
            for cycle, (reset, first, re, im) in enumerate(self.stimulus):
                last = 1 if cycle == len(self.stimulus) - 1 else 0
                word = (last << 34) | (reset << 33) | (first << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)
                file.write(f"{word:09x}\n")
        with open(folder / "expected.hex", "w") as file:
            for check, first, bin_index, re, im in self.expected[:len(self.stimulus)]:
                word = (check << 42) | (first << 41) | (bin_index << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)
                file.write(f"{word:011x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    schedule = Schedule(rng)

    # first frame in the first cycle after reset
    schedule.reset(4)
    for name, samples in frames_back_to_back(rng):
        schedule.frame(samples)

    # shortest allowed gap from the last in_first, then a longer pause
    schedule.idle(LATENCY)
    schedule.frame(full_scale(rng))
    schedule.idle(LATENCY + 900)
    schedule.frame(tone(33, 32767))
    schedule.frame(full_scale(rng))

    # reset in the middle of a frame, then a frame in the first cycle after release
    schedule.idle(LATENCY + FRAME)
    schedule.frame(full_scale(rng), checked=False)
    cut = len(schedule.stimulus) - 200
    schedule.stimulus = schedule.stimulus[:cut]
    schedule.reset(3)
    schedule.frame(full_scale(rng))
    schedule.frame(constant((-32768, -32768)))
    schedule.idle(LATENCY + 20)

    args.folder.mkdir(parents=True, exist_ok=True)
    schedule.write(args.folder)
    print(f"{len(schedule.stimulus)} cycles, {schedule.frames} frames checked")


if __name__ == "__main__":
    main()
