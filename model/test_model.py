import filecmp
import importlib.util
from pathlib import Path

import numpy as np
import pytest

import kernels
import search
from arnprior_model import ArnpriorModel, Hop, energies, pack, report_words, snapshot, unpack
from tracker import Tracker, track_params

ROOT = Path(__file__).resolve().parents[1]
FFT_TOLERANCE = 10


def natural_order(output):
    return [output[p] for p in sorted(range(kernels.FRAME), key=kernels.bitrev9)]


def random_frame(seed, amplitude):
    rng = np.random.default_rng(seed)
    return list(zip(rng.integers(-amplitude, amplitude, kernels.FRAME).tolist(),
                    rng.integers(-amplitude, amplitude, kernels.FRAME).tolist()))


def fft_close(bins, data):
    """True when bins (natural order) equal numpy's transform of data, scaled by 1/512, within rounding."""
    reference = np.fft.fft(np.array([complex(*x) for x in data])) / kernels.FRAME
    got = np.array([complex(*x) for x in bins])
    return np.abs(got - reference).max() <= FFT_TOLERANCE


# fft against numpy

# full-scale complex input can saturate in the rotations, which a windowed real frame never reaches
@pytest.mark.parametrize("amplitude", [2000, 16384])
@pytest.mark.parametrize("broken, accepted", [(None, True), ("order", False), ("data", False)])
def test_fft_matches_numpy(amplitude, broken, accepted):
    data = random_frame(1, amplitude)
    output = kernels.fft512(data)
    bins = output if broken == "order" else natural_order(output)
    if broken == "data":
        data = [(x[0] + 20 * kernels.FRAME if n == 7 else x[0], x[1]) for n, x in enumerate(data)]
    assert fft_close(bins, data) == accepted


@pytest.mark.parametrize("shifted, accepted", [(0, True), (1, False)])
def test_spectrum_is_windowed_transform(shifted, accepted):
    samples = np.random.default_rng(2).integers(-2048, 2048, kernels.FRAME).tolist()
    windowed = kernels.window(samples)
    reference = np.fft.fft(np.roll(windowed, shifted)) / kernels.FRAME
    got = np.array([complex(*x) for x in kernels.spectrum(samples)])
    assert (np.abs(got - reference[:kernels.HALF]).max() <= FFT_TOLERANCE) == accepted


# gcc of a delayed pair

def delayed_pair(delay_eighths, seed=3):
    """Two microphone frames, the first one arriving delay_eighths later than the second."""
    rng = np.random.default_rng(seed)
    length = 4 * kernels.FRAME
    spectrum = np.fft.rfft(rng.standard_normal(length))
    freqs = np.fft.rfftfreq(length)
    late = np.fft.irfft(spectrum * np.exp(-2j * np.pi * freqs * delay_eighths / 8), length)
    early = np.fft.irfft(spectrum, length)
    start = kernels.FRAME
    scale = 500 / early.std()
    frames = [np.rint(signal[start:start + kernels.FRAME] * scale).astype(int).tolist() for signal in (late, early)]
    return [kernels.spectrum(frame) for frame in frames]


@pytest.mark.parametrize("delay, swapped, accepted", [
    (-13, False, True), (-4, False, True), (0, False, True), (3, False, True), (9, False, True), (15, False, True),
    (-4, True, False), (9, True, False),
])
def test_gcc_peak_at_integer_delay(delay, swapped, accepted):
    late, early = delayed_pair(8 * delay)
    if swapped:
        late, early = early, late
    lags = kernels.gcc(late, early)
    assert (max(lags, key=lags.get) == delay) == accepted


def test_gcc_covers_33_lags():
    late, early = delayed_pair(16)
    lags = kernels.gcc(late, early)
    assert sorted(lags) == list(range(-16, 17))
    assert all(-32768 <= value <= 32767 for value in lags.values())


# interpolation and lag saturation

def ramp_words(slope=1000, offset=37):
    lags = {lag: slope * lag + offset for lag in range(-16, 17)}
    lags = {lag: kernels.saturate(value) for lag, value in lags.items()}
    return lags, kernels.gcc_words(lags)


def wrapped_value(words, delay_i, delay_j):
    """A faulty interpolation that wraps the word index instead of saturating the lag."""
    lag = delay_i - delay_j
    w = ((lag >> 3) + 16) & 31
    fraction = lag - 8 * (lag >> 3)
    low = words[w] & 0xFFFF
    high = words[w] >> 16
    low -= (low & 0x8000) << 1
    high -= (high & 0x8000) << 1
    return low + (((high - low) * fraction) >> 3)


def truncated_value(words, delay_i, delay_j):
    """A faulty interpolation that rounds the fraction towards zero."""
    lag = max(-128, min(128, delay_i - delay_j))
    w = min((lag >> 3) + 16, 31)
    fraction = lag - 8 * (w - 16)
    low = ((words[w] & 0xFFFF) ^ 0x8000) - 0x8000
    high = ((words[w] >> 16) ^ 0x8000) - 0x8000
    return low + int((high - low) * fraction / 8)


def interpolation_holds(value):
    """Every lag from -128 to +128 eighths against floor(v(l) + (v(l+1) - v(l)) f / 8)."""
    lags, words = ramp_words(slope=-700, offset=11)
    for lag in range(-128, 129):
        base, fraction = divmod(lag, 8)
        if base == 16:
            base, fraction = 15, 8
        low, high = lags[base], lags[base + 1]
        wanted = low + ((high - low) * fraction) // 8
        delay_i, delay_j = (lag, 0) if lag >= 0 else (0, -lag)
        if value(words, delay_i, delay_j) != wanted:
            return False
    return True


@pytest.mark.parametrize("value, accepted", [(kernels.pair_value, True), (truncated_value, False)])
def test_interpolation_at_fractions(value, accepted):
    assert interpolation_holds(value) == accepted


def test_interpolation_of_a_fractional_delay():
    late, early = delayed_pair(20)
    words = kernels.gcc_words(kernels.gcc(late, early))
    values = {lag: kernels.pair_value(words, 100 + lag, 100) for lag in range(-40, 41)}
    assert max(values, key=values.get) in range(16, 25)


SATURATION = {127: (15, 7), 128: (16, 0), 129: (16, 0), 255: (16, 0),
              -127: (-16, 1), -128: (-16, 0), -129: (-16, 0), -255: (-16, 0)}


def saturation_holds(value):
    lags, words = ramp_words()
    for lag, (base, fraction) in SATURATION.items():
        low = lags[base]
        high = lags[min(base + 1, 16)]
        wanted = low + (((high - low) * fraction) >> 3)
        delay_i, delay_j = (lag, 0) if lag >= 0 else (0, -lag)
        if value(words, delay_i, delay_j) != wanted:
            return False
    return True


@pytest.mark.parametrize("value, accepted", [(kernels.pair_value, True), (wrapped_value, False)])
def test_lag_saturation(value, accepted):
    assert saturation_holds(value) == accepted


def test_lag_128_reads_high_half_of_word_31():
    lags, words = ramp_words()
    assert kernels.pair_value(words, 255, 127) == lags[16]
    assert kernels.pair_value(words, 255, 0) == lags[16]
    assert kernels.pair_value(words, 0, 255) == lags[-16]


# grid search

def search_with(values, **overrides):
    saved = {name: getattr(search, name) for name in overrides}
    for name, setting in overrides.items():
        setattr(search, name, setting)
    try:
        return search.search(None, list(range(search.POINTS)), score=lambda store, point: values[point])
    finally:
        for name, setting in saved.items():
            setattr(search, name, setting)


def search_rules_hold(**overrides):
    results = []

    values = [0] * 1024
    values[400], values[403] = 10, 50
    results.append(search_with(values, **overrides) == (403, 50))

    values = [0] * 1024
    values[400] = values[404] = 10
    values[403] = values[401] = 20
    results.append(search_with(values, **overrides) == (401, 20))

    values = [-5] * 1024
    for rank, point in enumerate([100, 200, 300, 400, 500]):
        values[point] = 100 - rank
    values[501] = 1000
    results.append(search_with(values, **overrides) == (100, 100))

    values = [-5] * 1024
    values[0] = values[1020] = 7
    values[1023] = 9
    values[1] = 9
    results.append(search_with(values, **overrides) == (1, 9))

    values = [-(1 << 23)] * 1024
    values[8] = 0x800000
    values[12] = -(1 << 22)
    values[16] = 0xFFFFFD
    results.append(search_with(values, **overrides) == (16, -3))
    return all(results)


@pytest.mark.parametrize("overrides, accepted", [
    ({}, True),
    ({"CANDIDATES": 5}, False),
    ({"FINE_REACH": 2}, False),
    ({"rank": lambda scored: sorted(scored, key=lambda item: (-item[1], -item[0]))}, False),
])
def test_search_rules(overrides, accepted):
    assert search_rules_hold(**overrides) == accepted


# tracker

TRACK_SCRIPT = [
    # processed, (azimuth, elevation, range), score, flags, az_f, track point, valid
    (True, (20, 1, 1), 5000, 0x25, 320, 340, True),
    (True, (23, 2, 0), 5000, 0x05, 332, 148, True),
    (True, (19, 2, 0), 5000, 0x05, 325, 148, True),
    (True, (19, 2, 0), 5000, 0x05, 319, 147, True),
    (False, (0, 0, 0), 0, 0x11, 319, 147, True),
    (True, (40, 0, 0), 5000, 0x15, 319, 147, True),
    (True, (40, 0, 0), 5000, 0x0D, 640, 40, True),
    (True, (41, 0, 0), 999, 0x11, 640, 40, True),
    (False, (0, 0, 0), 0, 0x80, 640, 40, False),
    (False, (0, 0, 0), 0, 0x00, 640, 40, False),
    (True, (5, 3, 3), 1000, 0x25, 80, 965, True),
    (True, (30, 0, 0), 5000, 0x15, 80, 965, True),
    (True, (6, 3, 3), 5000, 0x05, 84, 965, True),
    (True, (30, 0, 0), 5000, 0x15, 84, 965, True),
]


def tracker_follows(tracker):
    for processed, (azimuth, elevation, range_index), score, flags, az_f, point, valid in TRACK_SCRIPT:
        got = tracker.update(processed, (range_index << 8) | (elevation << 6) | azimuth, score)
        if (got, tracker.az_f, tracker.track_point, tracker.valid) != (flags, az_f, point, valid):
            return False
    return True


@pytest.mark.parametrize("params, accepted", [
    (0x00021204, True),
    (0x00011204, False),
    (0x00022204, False),
    (0x00021304, False),
    (0x00021215, False),
])
def test_tracker_paths(params, accepted):
    assert tracker_follows(Tracker(score_min=1000, **track_params(params))) == accepted


@pytest.mark.parametrize("score, detect", [(-999, True), (-1000, True), (-1001, False), (0x7FFFFF, True)])
def test_tracker_score_min_is_signed(score, detect):
    tracker = Tracker(score_min=0xFFFC18)
    assert bool(tracker.update(True, 7, score) & 0x04) == detect


def test_track_params_reset_value():
    assert track_params(0x00023204) == {"jump_dist": 4, "jump_hops": 2, "hold_hops": 3, "smooth_shift": 2}


# report and chip model

def sample_hop(**changes):
    fields = dict(number=0x1234, processed=True, energies=[0] * 8, energy_max=0xDEADBEEF,
                  best_point=0x3C1, best_score=-2, flags=0xA5, track_point=0x2AB, az_f=0x155, words=())
    fields.update(changes)
    return Hop(**fields)


@pytest.mark.parametrize("changes, accepted", [({}, True), ({"az_f": 0x2AB, "track_point": 0x155}, False)])
def test_report_packing(changes, accepted):
    value = pack(report_words(sample_hop(**changes)))
    assert (f"{value:032x}" == "deadbeeffffffffe3c1556aba5001234") == accepted
    assert pack(unpack(value)) == value


def test_snapshot_zeros_before_reset():
    frames = [tuple(range(n, n + 8)) for n in range(1, 161)]
    samples = snapshot(frames, 160)
    assert all(len(mic) == 512 for mic in samples)
    assert samples[3][:352] == [0] * 352 and samples[3][352:] == [n + 3 for n in range(1, 161)]


def gating_model(threshold, threshold_hop=1):
    frames = [(2,) + (1,) * 7] * 320
    return ArnpriorModel([[0] * 8] * 1024, threshold, threshold_hop=threshold_hop).run(frames)


@pytest.mark.parametrize("threshold, processed", [(640, True), (641, False), (639, True)])
def test_energy_threshold_is_inclusive(threshold, processed):
    hops = gating_model(threshold)
    assert energies([(2,) + (1,) * 7] * 160)[0] == 640
    assert [hop.processed for hop in hops] == [processed] * 2


def test_threshold_before_threshold_hop_is_reset_value():
    hops = gating_model(0, threshold_hop=2)
    assert [hop.processed for hop in hops] == [False, True]
    gated = hops[0]
    assert gated.words[1] == 0 and gated.words[2] == 0 and gated.words[3] == 640
    assert gated.words[0] == 1


def test_talker_is_found():
    rng = np.random.default_rng(4)
    table = rng.integers(0, 48, (1024, 8)).tolist()
    talker = 612
    length = 3 * kernels.FRAME
    spectrum = np.fft.rfft(rng.standard_normal(length))
    freqs = np.fft.rfftfreq(length)
    mics = [np.fft.irfft(spectrum * np.exp(-2j * np.pi * freqs * d / 8), length) for d in table[talker]]
    frames = [tuple(int(round(300 * mic[n])) for mic in mics) for n in range(kernels.FRAME, kernels.FRAME + 480)]
    hops = ArnpriorModel(table, 1000).run(frames)
    assert hops[-1].best_point == talker


# generated cases

def load_generator(tmp_path):
    spec = importlib.util.spec_from_file_location("generate", ROOT / "tests" / "cases" / "generate.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    generator.CASES = tmp_path
    return generator


def same_cases(left, right):
    names = sorted(path.relative_to(left) for path in left.rglob("*.hex"))
    if names != sorted(path.relative_to(right) for path in right.rglob("*.hex")):
        return False
    return all(filecmp.cmp(left / name, right / name, shallow=False) for name in names)


@pytest.mark.parametrize("corrupt, accepted", [(False, True), (True, False)])
def test_cases_are_reproducible(tmp_path, corrupt, accepted):
    load_generator(tmp_path).main()
    if corrupt:
        expect = tmp_path / "limits" / "expect.hex"
        lines = expect.read_text().splitlines()
        lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
        expect.write_text("\n".join(lines) + "\n")
    assert same_cases(ROOT / "tests" / "cases", tmp_path) == accepted
