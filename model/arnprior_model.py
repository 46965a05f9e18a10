"""Reference model of the chip: TDM frames in, one 128-bit report a hop out."""

from dataclasses import dataclass

import kernels
from search import search
from tracker import FLAG_PROCESSED, Tracker, track_params

HOP = 160
FRAME = kernels.FRAME
MICS = kernels.MICS
ENERGY_RESET = 0xFFFFFFFF


@dataclass
class Hop:
    number: int
    processed: bool
    energies: list
    energy_max: int
    best_point: int
    best_score: int
    flags: int
    track_point: int
    az_f: int
    words: tuple


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def energies(hop_frames):
    return [sum(frame[m] * frame[m] for frame in hop_frames) & 0xFFFFFFFF for m in range(MICS)]


def snapshot(frames, end):
    """The 512 samples of every microphone ending with frame end-1, zero before frame 0."""
    start = end - FRAME
    padding = max(0, -start)
    stored = frames[max(0, start):end]
    return [[0] * padding + [frame[m] for frame in stored] for m in range(MICS)]


def gcc_store(samples):
    spectra = [kernels.spectrum(mic) for mic in samples]
    return [kernels.gcc_words(kernels.gcc(spectra[i], spectra[j])) for i, j in kernels.pairs()]


def report_words(hop):
    return (
        (hop.flags & 0xFF) << 24 | (hop.number & 0xFFFF),
        (hop.best_point & 0x3FF) << 20 | (hop.az_f & 0x3FF) << 10 | (hop.track_point & 0x3FF),
        hop.best_score & 0xFFFFFFFF,
        hop.energy_max & 0xFFFFFFFF,
    )


def pack(words):
    return sum((word & 0xFFFFFFFF) << (32 * w) for w, word in enumerate(words))


def unpack(value):
    return tuple((value >> (32 * w)) & 0xFFFFFFFF for w in range(4))


class ArnpriorModel:
    """The chip from the release of reset, configured as the registers would be.

    Hops before threshold_hop decide with the reset value of ENERGY_THRESHOLD.
    Every hop is taken to finish before the next one ends, so no hop is
    skipped.
    """

    def __init__(self, delay_table, energy_threshold, score_min=0,
                 track_params_word=0x00023204, threshold_hop=1):
        self.delay_table = [list(delays) for delays in delay_table]
        self.energy_threshold = energy_threshold & 0xFFFFFFFF
        self.threshold_hop = threshold_hop
        self.tracker = Tracker(score_min=score_min, **track_params(track_params_word))

    def run(self, frames):
        frames = [tuple(signed12(sample) for sample in frame) for frame in frames]
        return [self.hop(frames, number) for number in range(1, len(frames) // HOP + 1)]

    def hop(self, frames, number):
        end = number * HOP
        hop_energies = energies(frames[end - HOP:end])
        energy_max = max(hop_energies)
        threshold = self.energy_threshold if number >= self.threshold_hop else ENERGY_RESET
        processed = energy_max >= threshold

        best_point, best_score = 0, 0
        if processed:
            best_point, best_score = search(gcc_store(snapshot(frames, end)), self.delay_table)

        flags = self.tracker.update(processed, best_point, best_score)
        if processed:
            flags |= FLAG_PROCESSED

        result = Hop(number=number & 0xFFFF, processed=processed, energies=hop_energies,
                     energy_max=energy_max, best_point=best_point, best_score=best_score,
                     flags=flags, track_point=self.tracker.track_point,
                     az_f=self.tracker.az_f, words=())
        result.words = report_words(result)
        return result
