#!/usr/bin/env python3
"""Write one transform test case: the snapshot image and the expected GCC banks.

usage: make_case.py random|delayed|extremes SEED FOLDER
"""

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import kernels  # noqa: E402

# arrival delays in samples for the delayed case
DELAYS = [0, 3, -5, 7, -2, 6, -8, 4]


def frames(kind, seed):
    rng = random.Random(seed)
    if kind == "random":
        return [[rng.randint(-2048, 2047) for _ in range(kernels.FRAME)] for _ in range(kernels.MICS)]
    if kind == "extremes":
        # full scale, silence, one-bit noise, DC, an impulse, Nyquist and a pure tone
        n = range(kernels.FRAME)
        return [
            [2047 if (k // 16) % 2 else -2048 for k in n],
            [0 for _ in n],
            [rng.randint(-1, 1) for _ in n],
            [-2048 for _ in n],
            [2047 if k == 200 else 0 for k in n],
            [2047 if k % 2 else -2048 for k in n],
            [rng.choice([-2048, 2047]) for _ in n],
            [round(2047 * math.sin(2 * math.pi * 37 * k / kernels.FRAME)) for k in n],
        ]
    source = [rng.randint(-1500, 1500) for _ in range(kernels.FRAME + 64)]
    mics = []
    for delay in DELAYS:
        mics.append([source[n + 32 - delay] + rng.randint(-40, 40) for n in range(kernels.FRAME)])
    return mics


def snapshot_words(mics):
    """256 words of 256 bits: macro m in bits 64m and up, microphone 2m in words 0 to 127."""
    words = []
    for address in range(256):
        value = 0
        for macro in range(4):
            mic = 2 * macro + (address >> 7)
            q = address & 127
            word = 0
            for t in range(4):
                word |= (mics[mic][4 * q + t] & 0xFFFF) << (16 * t)
            value |= word << (64 * macro)
        words.append(value)
    return words


def gcc_banks(mics):
    spectra = [kernels.spectrum(samples) for samples in mics]
    banks = [[None] * 256 for _ in range(4)]
    peaks = []
    for p, (i, j) in enumerate(kernels.pairs()):
        lags = kernels.gcc(spectra[i], spectra[j])
        peaks.append(max(lags, key=lambda lag: lags[lag]))
        bank = 2 * (p >= 14) + (p % 2)
        base = 32 * ((p % 14) >> 1)
        for w, word in enumerate(kernels.gcc_words(lags)):
            banks[bank][base + w] = word
    return banks, peaks


def main():
    kind, seed, folder = sys.argv[1], int(sys.argv[2]), pathlib.Path(sys.argv[3])
    folder.mkdir(parents=True, exist_ok=True)
    mics = frames(kind, seed)
    words = snapshot_words(mics)
    banks, peaks = gcc_banks(mics)

    (folder / "snapshot.hex").write_text("".join(f"{w:064x}\n" for w in words))
    # bit 32 marks a word that the transform must leave unwritten
    lines = []
    for bank in banks:
        for word in bank:
            lines.append("100000000" if word is None else f"0{word:08x}")
    (folder / "expected.hex").write_text("\n".join(lines) + "\n")

    if kind == "delayed":
        for p, (i, j) in enumerate(kernels.pairs()):
            if peaks[p] != DELAYS[i] - DELAYS[j]:
                print(f"case {folder}: pair {p} peaks at lag {peaks[p]}, not {DELAYS[i] - DELAYS[j]}")
                sys.exit(1)
        print(f"case {folder}: every pair peaks at its delay difference")


if __name__ == "__main__":
    main()
