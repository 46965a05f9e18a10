"""Reference model of the chip: TDM frames in, one 128-bit report a hop out."""

from dataclasses import dataclass

import kernels
from search import search, search_two
from tracker import FLAG_PROCESSED, Tracker, TrackPair, track_params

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
    refined: tuple = ()
    exchanged: bool = False
    words1: tuple = ()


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


def track_words(number, flags, point, score, track_point, az_f, last):
    return (
        (flags & 0xFF) << 24 | (number & 0xFFFF),
        (point & 0x3FF) << 20 | (az_f & 0x3FF) << 10 | (track_point & 0x3FF),
        score & 0xFFFFFFFF,
        last & 0xFFFFFFFF,
    )


def report_words(hop):
    return track_words(hop.number, hop.flags, hop.best_point, hop.best_score, hop.track_point,
                       hop.az_f, hop.energy_max)


def pack(words):
    return sum((word & 0xFFFFFFFF) << (32 * w) for w, word in enumerate(words))


def unpack(value):
    return tuple((value >> (32 * w)) & 0xFFFFFFFF for w in range(4))


class ArnpriorModel:
    """The chip from the release of reset, configured as the registers would be.

    Hops before threshold_hop decide with the reset value of ENERGY_THRESHOLD.
    Every hop is taken to finish before the next one ends, so no hop is
    skipped. With talkers=2 the model is the final revision, whose second
    report is in words1.
    """

    def __init__(self, delay_table, energy_threshold, score_min=0,
                 track_params_word=0x00023204, threshold_hop=1, talkers=1, separation=0):
        self.delay_table = [list(delays) for delays in delay_table]
        self.energy_threshold = energy_threshold & 0xFFFFFFFF
        self.threshold_hop = threshold_hop
        self.talkers = talkers
        self.separation = separation & 0x3F
        if talkers == 1:
            self.tracker = Tracker(score_min=score_min, **track_params(track_params_word))
        else:
            self.tracks = TrackPair(score_min=score_min, **track_params(track_params_word))

    def run(self, frames):
        frames = [tuple(signed12(sample) for sample in frame) for frame in frames]
        return [self.hop(frames, number) for number in range(1, len(frames) // HOP + 1)]

    def hop(self, frames, number):
        end = number * HOP
        hop_energies = energies(frames[end - HOP:end])
        energy_max = max(hop_energies)
        threshold = self.energy_threshold if number >= self.threshold_hop else ENERGY_RESET
        processed = energy_max >= threshold

        if self.talkers == 2:
            return self.dual_hop(frames, number, end, processed, hop_energies, energy_max)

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

    def dual_hop(self, frames, number, end, processed, hop_energies, energy_max):
        refined = (None, None)
        if processed:
            refined = search_two(gcc_store(snapshot(frames, end)), self.delay_table, self.separation)

        exchanged, given, flags = self.tracks.update(processed, refined, self.separation)
        if processed:
            flags = [value | FLAG_PROCESSED for value in flags]
        points = [candidate if candidate is not None else (0, 0) for candidate in given]
        tracks = self.tracks.tracks

        found = refined[1] is not None
        words = [track_words(number, flags[t], points[t][0], points[t][1], tracks[t].track_point,
                             tracks[t].az_f, energy_max if t == 0 else int(found) << 1 | int(exchanged))
                 for t in range(2)]
        return Hop(number=number & 0xFFFF, processed=processed, energies=hop_energies,
                   energy_max=energy_max, best_point=points[0][0], best_score=points[0][1],
                   flags=flags[0], track_point=tracks[0].track_point, az_f=tracks[0].az_f,
                   words=words[0], refined=refined, exchanged=exchanged, words1=words[1])
