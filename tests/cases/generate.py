#!/usr/bin/env python3
"""Writes the test cases of the chip testbench from the reference model."""

import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import kernels  # noqa: E402
from arnprior_model import HOP, ArnpriorModel, energies, pack  # noqa: E402
from tracker import (FLAG_DETECT, FLAG_HELD, FLAG_JUMP, FLAG_LOST,  # noqa: E402
                     FLAG_NEW, FLAG_PROCESSED, FLAG_VALID)

DUAL_CASE = 0x2

CASES = Path(__file__).resolve().parent
RATE = 16000.0
SOUND = 343.0
RADIUS = 0.08
AZIMUTHS = 64
ELEVATIONS_DEG = [0.0, 15.0, 30.0, 45.0]
RANGES_M = [0.6, 1.0, 1.8, 3.2]
DELAY_OFFSET = 4
TALKER_RMS = 300.0
NOISE_RMS = 6.0
BAND_HZ = (250.0, 5000.0)
PAD = 256


def point_number(azimuth, elevation, range_index):
    return (range_index << 8) | (elevation << 6) | azimuth


def microphones():
    angles = 2 * np.pi * np.arange(kernels.MICS) / kernels.MICS
    return np.stack([RADIUS * np.cos(angles), RADIUS * np.sin(angles), np.zeros(kernels.MICS)], axis=1)


def geometry_table():
    """Arrival delay of every microphone at every point, in eighths of a sample."""
    mics = microphones()
    table = []
    for point in range(1024):
        azimuth = math.radians((point & 0x3F) * 180.0 / AZIMUTHS)
        elevation = math.radians(ELEVATIONS_DEG[(point >> 6) & 3])
        distance = RANGES_M[(point >> 8) & 3]
        source = distance * np.array([math.cos(elevation) * math.cos(azimuth),
                                      math.cos(elevation) * math.sin(azimuth),
                                      math.sin(elevation)])
        eighths = np.linalg.norm(mics - source, axis=1) / SOUND * RATE * 8
        eighths -= eighths.min()
        table.append([int(round(value)) + DELAY_OFFSET for value in eighths])
    return table


def band_noise(rng, length):
    spectrum = np.fft.rfft(rng.standard_normal(length))
    freqs = np.fft.rfftfreq(length, 1 / RATE)
    low, high = BAND_HZ
    spectrum[(freqs < low) | (freqs > high)] = 0
    return spectrum


def render(spectrum, delays_eighths, length):
    """One float signal a microphone, each delayed by its table delay in the frequency domain."""
    total = 2 * (len(spectrum) - 1)
    freqs = np.fft.rfftfreq(total, 1 / RATE)
    out = []
    for eighths in delays_eighths:
        shift = np.exp(-2j * np.pi * freqs * (eighths / 8.0) / RATE)
        out.append(np.fft.irfft(spectrum * shift, total)[PAD:PAD + length])
    signal = np.array(out)
    return signal * (TALKER_RMS / np.sqrt(np.mean(signal ** 2)))


def talker(rng, table, schedule):
    """Frames of a talker that follows schedule: one (point or None, level) a hop."""
    length = len(schedule) * HOP
    spectrum = band_noise(rng, length + 2 * PAD)
    renders = {}
    signal = np.zeros((kernels.MICS, length))
    for hop, (point, level) in enumerate(schedule):
        if point is None or level == 0:
            continue
        if point not in renders:
            renders[point] = render(spectrum, table[point], length)
        span = slice(hop * HOP, (hop + 1) * HOP)
        signal[:, span] = level * renders[point][:, span]
    signal += NOISE_RMS * rng.standard_normal(signal.shape)
    samples = np.clip(np.rint(signal), -2048, 2047).astype(int)
    return [tuple(int(v) for v in samples[:, n]) for n in range(length)]


def talkers(rng, table, schedules):
    """Frames of several talkers, each with its own noise and schedule, over one noise floor."""
    length = len(schedules[0]) * HOP
    signal = np.zeros((kernels.MICS, length))
    for schedule in schedules:
        spectrum = band_noise(rng, length + 2 * PAD)
        renders = {}
        for hop, (point, level) in enumerate(schedule):
            if point is None or level == 0:
                continue
            if point not in renders:
                renders[point] = render(spectrum, table[point], length)
            span = slice(hop * HOP, (hop + 1) * HOP)
            signal[:, span] += level * renders[point][:, span]
    signal += NOISE_RMS * rng.standard_normal(signal.shape)
    samples = np.clip(np.rint(signal), -2048, 2047).astype(int)
    return [tuple(int(v) for v in samples[:, n]) for n in range(length)]


def adjust_energy(samples, target):
    """Change two samples so that their sum of squares is exactly target."""
    total = sum(x * x for x in samples)
    for first in range(len(samples)):
        for delta in range(-40, 41):
            new_first = samples[first] + delta
            if not -2048 <= new_first <= 2047:
                continue
            rest = target - total + samples[first] ** 2 - new_first ** 2
            for second in range(len(samples)):
                if second == first:
                    continue
                square = samples[second] ** 2 + rest
                if square < 0:
                    continue
                root = math.isqrt(square)
                if root * root == square and root <= 2047:
                    out = list(samples)
                    out[first] = new_first
                    out[second] = -root if samples[second] < 0 else root
                    return out
    raise ValueError("no two-sample adjustment reaches the target energy")


def set_hop_energy(frames, number, target):
    """Scale hop number, then trim its loudest microphone to an energy of exactly target."""
    span = range((number - 1) * HOP, number * HOP)
    scale = math.sqrt(target / max(energies([frames[n] for n in span]))) * 0.999
    for n in span:
        frames[n] = tuple(max(-2048, min(2047, round(x * scale))) for x in frames[n])
    hop_energies = energies([frames[n] for n in span])
    loudest = hop_energies.index(max(hop_energies))
    trimmed = adjust_energy([frames[n][loudest] for n in span], target)
    for n, value in zip(span, trimmed):
        frame = list(frames[n])
        frame[loudest] = value
        frames[n] = tuple(frame)


def expected_points(schedule):
    """The talker point that carries most of the windowed energy of each hop's frame."""
    weights = np.array(kernels.WINDOW, dtype=float) ** 2
    out = []
    for number in range(1, len(schedule) + 1):
        share = {}
        for position in range(kernels.FRAME):
            sample = number * HOP - kernels.FRAME + position
            if sample < 0:
                continue
            point, level = schedule[sample // HOP]
            if point is not None:
                share[point] = share.get(point, 0.0) + weights[position] * level ** 2
        out.append(max(share, key=share.get) if share else None)
    return out


def near(found, wanted, table):
    azimuth_step = abs((found & 0x3F) - (wanted & 0x3F))
    elevation_step = abs(((found >> 6) & 3) - ((wanted >> 6) & 3))
    same_delays = table[found] == table[wanted]
    return same_delays or (azimuth_step <= 2 and elevation_step <= 1)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(name, frames, table, params, reports):
    folder = CASES / name
    folder.mkdir(exist_ok=True)
    (folder / "params.hex").write_text(hex_lines(params, 8))
    (folder / "tdm.hex").write_text(hex_lines(
        [sum((x & 0xFFF) << (12 * m) for m, x in enumerate(frame)) for frame in frames], 24))
    (folder / "delays.hex").write_text(hex_lines(
        [sum(d << (8 * m) for m, d in enumerate(delays)) for delays in table], 16))
    (folder / "expect.hex").write_text(hex_lines([pack(hop.words) for hop in reports], 32))


def build(name, seed, schedule, table, energy_threshold=1_000_000, score_min=100_000,
          track_params_word=0x00023204, threshold_hop=1, core_rate=True, set_threshold=None):
    rng = np.random.default_rng(seed)
    frames = talker(rng, table, schedule)
    if set_threshold:
        energy_threshold = set_threshold(frames)
    model = ArnpriorModel(table, energy_threshold, score_min, track_params_word, threshold_hop)
    reports = model.run(frames)
    params = [len(frames), energy_threshold, score_min & 0xFFFFFF, track_params_word,
              threshold_hop, len(reports), int(core_rate)]
    write_case(name, frames, table, params, reports)

    print(f"{name}: {len(reports)} hops, threshold {energy_threshold}")
    for hop, wanted in zip(reports, expected_points(schedule)):
        line = (f"  hop {hop.number}: energy {hop.energy_max:>10}  "
                f"{'processed' if hop.processed else 'gated    '}  flags {hop.flags:08b}")
        if hop.processed:
            line += f"  best {hop.best_point:4} (talker {wanted:4})  score {hop.best_score}"
            if not near(hop.best_point, wanted, table):
                raise SystemExit(f"{name}: hop {hop.number} found point {hop.best_point}, "
                                 f"far from the talker at {wanted}")
        print(line)
    return reports


def build_dual(name, seed, schedules, table, separation, energy_threshold=1_000_000,
               score_min=100_000, track_params_word=0x00023204, reach=None):
    """A final-revision case: a second report a hop in expect1.hex, SEPARATION in params line 7.

    The first refined point must be near a talker, or within reach azimuth steps of one.
    """
    rng = np.random.default_rng(seed)
    frames = talkers(rng, table, schedules)
    model = ArnpriorModel(table, energy_threshold, score_min, track_params_word, 1,
                          talkers=2, separation=separation)
    reports = model.run(frames)
    params = [len(frames), energy_threshold, score_min & 0xFFFFFF, track_params_word, 1, len(reports),
              1 | DUAL_CASE, separation]
    write_case(name, frames, table, params, reports)
    (CASES / name / "expect1.hex").write_text(hex_lines([pack(hop.words1) for hop in reports], 32))

    print(f"{name}: {len(reports)} hops, separation {separation}")
    talker_points = [point for schedule in schedules for point, _ in schedule if point is not None]
    for hop in reports:
        first, second = hop.refined
        line = (f"  hop {hop.number}: flags {hop.flags:08b} {hop.words1[0] >> 24:08b}  "
                f"{'exchanged' if hop.exchanged else 'direct   '}  first {first[0]:4} score {first[1]}")
        if second is not None:
            line += f"  second {second[0]:4} score {second[1]}"
        if reach is None:
            found = any(near(first[0], point, table) for point in talker_points)
        else:
            found = any(abs((first[0] & 0x3F) - (point & 0x3F)) <= reach for point in talker_points)
        if not found:
            raise SystemExit(f"{name}: hop {hop.number} found point {first[0]}, far from every talker")
        print(line)
    return reports


def smoothed(flags):
    paths = FLAG_NEW | FLAG_JUMP | FLAG_HELD | FLAG_LOST
    return flags & FLAG_DETECT and flags & FLAG_VALID and not flags & paths


def limits_table():
    """Geometry table with two points whose pair lags reach past the GCC window."""
    table = geometry_table()
    wide = [255, 128, 127, 126, 0, 255, 64, 192]
    table[point_number(40, 3, 3)] = wide
    table[point_number(12, 3, 3)] = [255 - d for d in wide]
    return table


def main():
    table = geometry_table()

    static = point_number(20, 1, 1)
    reports = build("sustained", 11, [(static, 1.0)] * 6, table)
    assert all(hop.processed for hop in reports)

    seat = point_number(44, 0, 2)
    reports = build("workload", 12, [(seat, 1.0)] * 2, table, threshold_hop=2, core_rate=False)
    assert [hop.processed for hop in reports] == [False, True]

    wide_table = limits_table()
    first, second = point_number(40, 3, 3), point_number(12, 3, 3)
    lags = {wide_table[p][i] - wide_table[p][j] for p in (first, second) for i, j in kernels.pairs()}
    assert {127, 128, 129, 255, -127, -128, -129, -255} <= lags

    def at_threshold(frames):
        threshold = max(energies(frames[HOP:2 * HOP]))
        set_hop_energy(frames, 3, threshold - 1)
        return threshold

    schedule = [(first, 0.5), (first, 1.0), (second, 0.7), (second, 1.5), (second, 1.5)]
    reports = build("limits", 13, schedule, wide_table, score_min=-1000, set_threshold=at_threshold)
    assert reports[1].energy_max == reports[2].energy_max + 1
    assert [hop.processed for hop in reports] == [False, True, False, True, True]
    assert [hop.best_point for hop in reports if hop.processed] == [first, second, second]

    near_seat, moved, far_seat = point_number(20, 1, 1), point_number(22, 1, 1), point_number(45, 0, 2)
    schedule = [(near_seat, 1.0), (moved, 1.0), (far_seat, 3.0), (far_seat, 1.0), (None, 0), (None, 0)]
    reports = build("tracking", 3, schedule, table, track_params_word=0x00011204)
    flags = [hop.flags for hop in reports]
    assert flags[0] & FLAG_NEW and smoothed(flags[1])
    assert flags[2] & FLAG_HELD and flags[2] & FLAG_DETECT and flags[3] & FLAG_JUMP
    assert flags[4] & FLAG_HELD and not flags[4] & FLAG_PROCESSED and flags[5] & FLAG_LOST

    # turns of three hops, then both at once with the louder one alternating
    left, right = point_number(12, 1, 1), point_number(40, 0, 2)
    left_levels = [1.0, 1.0, 1.0, 0.0, 0.0, 0.0, 1.0, 0.5, 1.0, 0.5]
    right_levels = [0.0, 0.0, 0.0, 1.0, 1.0, 1.0, 0.5, 1.0, 0.5, 1.0]
    schedules = [[(left, level) for level in left_levels], [(right, level) for level in right_levels]]
    reports = build_dual("dual_alternate", 21, schedules, table, separation=12)
    assert any(hop.exchanged for hop in reports) and not all(hop.exchanged for hop in reports)
    second_flags = [hop.words1[0] >> 24 for hop in reports]
    assert not any(flags & FLAG_VALID for flags in second_flags[:3]) and any(flags & FLAG_NEW for flags in second_flags[3:6])
    assert any(hop.flags & FLAG_HELD and not hop.flags & FLAG_DETECT for hop in reports[3:6])
    for hop in reports:
        for flags in (hop.flags, hop.words1[0] >> 24):
            assert not flags & FLAG_JUMP and not (flags & FLAG_HELD and flags & FLAG_DETECT)
        if hop.flags & FLAG_VALID:
            assert near(hop.track_point, left, table)
        if hop.words1[0] >> 24 & FLAG_VALID:
            assert near(hop.words1[1] & 0x3FF, right, table)
    assert reports[-1].flags & reports[-1].words1[0] >> 24 & FLAG_VALID

    # talkers six steps apart merge into one peak between them
    schedules = [[(point_number(20, 1, 1), 1.0)] * 6, [(point_number(26, 0, 2), 0.7)] * 6]
    reports = build_dual("dual_close", 22, schedules, table, separation=16, reach=4)
    for hop in reports:
        assert hop.refined[1] is not None and not hop.words1[0] >> 24 & (FLAG_VALID | FLAG_DETECT)
        assert abs(26 - (hop.refined[0][0] & 0x3F)) < 16


if __name__ == "__main__":
    main()
