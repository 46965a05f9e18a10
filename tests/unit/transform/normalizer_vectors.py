#!/usr/bin/env python3
"""Write inputs and expected outputs of the unit-magnitude normalizer over its whole input range.

usage: normalizer_vectors.py FOLDER
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import kernels  # noqa: E402

COUNT = 20000


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(5)
    top = 1 << 31
    corners = [0, 1, -1, top, -top, top - 1, -top + 1, 32767, -32768, 16384, -16384]
    cases = [(x, y) for x in corners for y in corners]
    while len(cases) < COUNT:
        bits = rng.randint(0, 32)
        cases.append((rng.randint(-(1 << bits), 1 << bits) >> rng.randint(0, 2),
                      rng.randint(-(1 << bits), 1 << bits)))
    mask = (1 << 33) - 1
    lines = []
    for x, y in cases:
        u, v = kernels.unit((x, y))
        lines.append(f"{x & mask:09x}{y & mask:09x}{u & 0xFFFF:04x}{v & 0xFFFF:04x}")
    (folder / "normalizer.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
