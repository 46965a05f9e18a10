"""Talker tracker: smooths the best point of each hop into a track."""

FLAG_VALID = 1 << 0
FLAG_PROCESSED = 1 << 1
FLAG_DETECT = 1 << 2
FLAG_JUMP = 1 << 3
FLAG_HELD = 1 << 4
FLAG_NEW = 1 << 5
FLAG_SKIPPED = 1 << 6
FLAG_LOST = 1 << 7

MISS_LIMIT = 15
TRACK_PARAMS_RESET = 0x00023204


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def track_params(word):
    """Fields of TRACK_PARAMS as keyword arguments of Tracker."""
    return {
        "jump_dist": word & 0x3F,
        "jump_hops": (word >> 8) & 0xF,
        "hold_hops": (word >> 12) & 0xF,
        "smooth_shift": (word >> 16) & 0x7,
    }


class Tracker:
    def __init__(self, score_min=0, jump_dist=4, jump_hops=2, hold_hops=3, smooth_shift=2):
        self.score_min = signed24(score_min)
        self.jump_dist = jump_dist
        self.jump_hops = jump_hops
        self.hold_hops = hold_hops
        self.smooth_shift = smooth_shift
        self.valid = False
        self.az_f = 0
        self.elevation = 0
        self.range = 0
        self.misses = 0
        self.jumps = 0

    @property
    def track_point(self):
        return (self.range << 8) | (self.elevation << 6) | (self.az_f >> 4)

    def start(self, azimuth, elevation, range_index):
        self.valid = True
        self.az_f = 16 * azimuth
        self.elevation = elevation
        self.range = range_index
        self.misses = 0
        self.jumps = 0

    def update(self, processed, point, score):
        """Take one hop and return its flags (bits 1 and 6 are left to the caller)."""
        azimuth = point & 0x3F
        elevation = (point >> 6) & 0x3
        range_index = (point >> 8) & 0x3
        detect = processed and signed24(score) >= self.score_min
        flags = FLAG_DETECT if detect else 0

        if detect and not self.valid:
            self.start(azimuth, elevation, range_index)
            flags |= FLAG_NEW
        elif detect and abs(azimuth - (self.az_f >> 4)) <= self.jump_dist:
            self.az_f += (16 * azimuth - self.az_f) >> self.smooth_shift
            self.elevation = elevation
            self.range = range_index
            self.misses = 0
            self.jumps = 0
        elif detect:
            self.jumps += 1
            if self.jumps >= self.jump_hops:
                self.start(azimuth, elevation, range_index)
                flags |= FLAG_JUMP
            else:
                flags |= FLAG_HELD
        elif self.valid:
            self.misses = min(self.misses + 1, MISS_LIMIT)
            self.jumps = 0
            if self.misses > self.hold_hops:
                self.valid = False
                flags |= FLAG_LOST
            else:
                flags |= FLAG_HELD

        if self.valid:
            flags |= FLAG_VALID
        return flags


def track_distance(point, track):
    """Azimuth distance from a point to a track, zero for a track that is not valid."""
    return abs((point & 0x3F) - (track.az_f >> 4)) if track.valid else 0


def assign(processed, refined, tracks, score_min, separation=1):
    """True when the two refined points go to the two tracks exchanged.

    refined holds the first and second refined point as (point, score), or
    None for one that does not exist. tracks are read before the hop's update.
    With separation 0 the second track is off and the assignment is direct.
    """
    if separation == 0:
        return False

    valid = [processed and candidate is not None and signed24(candidate[1]) >= signed24(score_min)
             for candidate in refined]

    if all(valid):
        direct = track_distance(refined[0][0], tracks[0]) + track_distance(refined[1][0], tracks[1])
        exchanged = track_distance(refined[0][0], tracks[1]) + track_distance(refined[1][0], tracks[0])
        return exchanged < direct

    if any(valid):
        single = valid.index(True)
        point = refined[single][0]
        if tracks[0].valid and tracks[1].valid:
            target = 1 if track_distance(point, tracks[1]) < track_distance(point, tracks[0]) else 0
        elif tracks[1].valid:
            target = 1 if track_distance(point, tracks[1]) <= tracks[1].jump_dist else 0
        elif tracks[0].valid:
            target = 0 if track_distance(point, tracks[0]) <= tracks[0].jump_dist else 1
        else:
            target = 0
        return target != single

    return False


class TrackPair:
    """The two trackers of the final revision behind the track assignment."""

    def __init__(self, score_min=0, **params):
        self.tracks = [Tracker(score_min=score_min, **params), Tracker(score_min=score_min, **params)]
        self.score_min = score_min

    def update(self, processed, refined, separation=1):
        """Take one hop's refined points and return (exchanged, points given, flags) per track."""
        exchanged = assign(processed, refined, self.tracks, self.score_min, separation)
        given = [refined[1], refined[0]] if exchanged else list(refined)
        flags = []
        for track, candidate in zip(self.tracks, given):
            point, score = candidate if candidate is not None else (0, 0)
            flags.append(track.update(processed and candidate is not None, point, score))
        return exchanged, given, flags
