import numpy as np
import pytest

import search
import tracker
from arnprior_model import ArnpriorModel
from tracker import FLAG_DETECT, FLAG_HELD, FLAG_JUMP, FLAG_LOST, FLAG_NEW, FLAG_VALID, Tracker, TrackPair


def point_number(azimuth, row=0):
    return (row << 6) | azimuth


def wrapped_distance(point, other):
    steps = abs((point & 0x3F) - (other & 0x3F))
    return min(steps, 64 - steps)


def index_distance(point, other):
    return abs(point - other)


def patched(module, overrides):
    saved = {name: getattr(module, name) for name in overrides}
    for name, setting in overrides.items():
        setattr(module, name, setting)
    return saved


def two_with(values, separation, **overrides):
    saved = patched(search, overrides)
    try:
        return search.search_two(None, list(range(search.POINTS)), separation,
                                 score=lambda store, point: values[point])
    finally:
        patched(search, saved)


def base_with(values):
    return search.search(None, list(range(search.POINTS)), score=lambda store, point: values[point])


# grid search with two candidates

def flat(level=-5, **points):
    values = [level] * search.POINTS
    for name, score in points.items():
        values[int(name[1:])] = score
    return values


SEARCH_CASES = [
    # c1 at azimuth 0, c2 exactly S away, and one step further
    (flat(p0=100, p12=60, p16=50), 16, ((0, 100), (16, 50))),
    # one step further, p16 is a near candidate, so its fine points p17 to p19 stay near
    (flat(p0=100, p12=60, p16=50), 17, ((0, 100), (20, -5))),
    # c1 at azimuth 60: azimuth 0 of the next row is 60 steps away, not 4
    (flat(p60=100, p64=90, p40=80), 16, ((60, 100), (64, 90))),
    # no far coarse point, and a far point at exactly the largest distance
    (flat(p160=100), 33, ((160, 100), None)),
    (flat(p160=100), 32, ((160, 100), (0, -5))),
    # equal scores keep the lower point on both sides, and a far point as high as c1 becomes c2
    (flat(p84=70, p20=70, p104=50, p40=50), 8, ((20, 70), (40, 50))),
    (flat(p84=70, p20=70, p104=50, p40=50, p44=70), 8, ((20, 70), (44, 70))),
    # a fine point of a near candidate stays near, whatever its own azimuth
    (flat(p0=100, p4=90, p7=95, p8=10, p32=20), 6, ((0, 100), (32, 20))),
    # c1's fine points across a row are near, so no far point is found at S = 61 from p64 or p0
    (flat(p64=100, p61=90), 61, ((64, 100), None)),
    (flat(p0=100, p3=90), 61, ((0, 100), None)),
    (flat(p64=100, p63=90), 63, ((64, 100), None)),
    # one talker at azimuth 5: below the useful separation its skirt at p8 is far
    (flat(p4=3000, p5=3500, p8=2800, p68=2500, p72=2400), 1, ((5, 3500), (8, 2800))),
    (flat(p4=3000, p5=3500, p8=2800, p68=2500, p72=2400), 3, ((5, 3500), (8, 2800))),
    (flat(p4=3000, p5=3500, p8=2800, p68=2500, p72=2400), 4, ((5, 3500), (8, 2800))),
    (flat(p4=3000, p5=3500, p8=2800, p68=2500, p72=2400), 5, ((5, 3500), (12, -5))),
    # c2 refined as a fifth candidate when the four best are all near
    (flat(p256=100, p320=99, p384=98, p448=97, p40=30, p41=35), 16, ((256, 100), (41, 35))),
    # a fine point of the fourth candidate wins
    (flat(p0=100, p64=99, p128=98, p192=97, p193=150), 16, ((193, 150), (16, -5))),
    # separation 0 turns the second point off
    (flat(p0=100, p12=60, p16=50), 0, ((0, 100), None)),
]


def search_cases_hold(**overrides):
    return all(two_with(values, separation, **overrides) == expected
               for values, separation, expected in SEARCH_CASES)


@pytest.mark.parametrize("overrides, accepted", [
    ({}, True),
    ({"azimuth_distance": wrapped_distance}, False),
    ({"azimuth_distance": index_distance}, False),
    ({"FINE_REACH": 0}, False),
    ({"rank": lambda scored: sorted(scored, key=lambda item: (-item[1], -item[0]))}, False),
    ({"CANDIDATES": 3}, False),
])
def test_two_candidate_search(overrides, accepted):
    assert search_cases_hold(**overrides) == accepted


def random_values(seed):
    return np.random.default_rng(seed).integers(-(1 << 12), 1 << 12, search.POINTS).tolist()


@pytest.mark.parametrize("separation, accepted", [(0, True), (1, False)])
def test_separation_zero_is_the_base_search(separation, accepted):
    same = [two_with(random_values(seed), separation) == (base_with(random_values(seed)), None)
            for seed in range(6)]
    assert all(same) == accepted


def refined_points_apart(seed, separation, **overrides):
    values = random_values(seed)
    first = search.rank([(p, values[p]) for p in range(0, search.POINTS, search.COARSE_STEP)])[0][0]
    near, far = two_with(values, separation, **overrides)
    if abs((near[0] & 0x3F) - (first & 0x3F)) >= separation + search.FINE_REACH:
        return False
    return far is None or (far != near and abs((far[0] & 0x3F) - (first & 0x3F)) >= separation)


@pytest.mark.parametrize("overrides, accepted", [({}, True), ({"azimuth_distance": wrapped_distance}, False)])
def test_refined_points_on_their_sides(overrides, accepted):
    checks = [refined_points_apart(seed, separation, **overrides)
              for seed in range(4) for separation in (1, 4, 9, 16, 31, 40, 61)]
    assert all(checks) == accepted


# track assignment

def track(azimuth=None):
    state = Tracker()
    if azimuth is not None:
        state.start(azimuth, 0, 0)
    return state


ASSIGN_CASES = [
    # tracks (azimuth or None), refined points, exchanged
    ((10, 40), ((10, 500), (40, 500)), False),
    ((10, 40), ((40, 500), (10, 500)), True),
    ((20, 30), ((25, 500), (25, 500)), False),
    ((10, None), ((40, 500), (12, 500)), True),
    ((None, None), ((40, 500), (12, 500)), False),
    ((50, 12), ((10, 500), (30, 50)), True),
    ((50, 12), ((31, 500), (30, 50)), False),
    ((None, 60), ((10, 500), None), False),
    ((None, 60), ((58, 500), None), True),
    ((None, None), ((10, 50), (30, 500)), True),
    ((None, 20), ((10, 50), (30, 500)), True),
    ((None, 20), ((10, 50), (24, 500)), False),
    ((12, None), ((40, 50), (14, 500)), True),
    ((12, None), ((40, 50), (30, 500)), False),
    ((40, 20), ((10, 50), None), False),
    ((2, 40), ((62, 500), (30, 500)), True),
]


def counted_distance(point, state):
    return abs((point & 0x3F) - (state.az_f >> 4))


def wrapped_track_distance(point, state):
    steps = abs((point & 0x3F) - (state.az_f >> 4))
    return min(steps, 64 - steps) if state.valid else 0


def assign_cases_hold(**overrides):
    saved = patched(tracker, overrides)
    try:
        results = []
        for azimuths, refined, exchanged in ASSIGN_CASES:
            tracks = [track(azimuth) for azimuth in azimuths]
            results.append(tracker.assign(True, refined, tracks, 100) == exchanged)
        results.append(not tracker.assign(False, ((40, 500), (10, 500)), [track(10), track(40)], 100))
        results.append(not tracker.assign(True, ((40, 500), None), [track(10), track(40)], 100, separation=0))
        return all(results)
    finally:
        patched(tracker, saved)


@pytest.mark.parametrize("overrides, accepted", [
    ({}, True),
    ({"track_distance": counted_distance}, False),
    ({"track_distance": wrapped_track_distance}, False),
])
def test_assignment_rules(overrides, accepted):
    assert assign_cases_hold(**overrides) == accepted


def alternating_tracks(hops=8):
    pair = TrackPair(score_min=100)
    left, right = point_number(20, 1), point_number(45, 2)
    log = []
    for hop in range(hops):
        loud, quiet = (left, right) if hop % 2 == 0 else (right, left)
        log.append(pair.update(True, ((loud, 900), (quiet, 600))))
    return pair, log


@pytest.mark.parametrize("overrides, accepted", [({}, True), ({"assign": lambda *args: False}, False)])
def test_alternating_loudness_neither_track_jumps(overrides, accepted):
    saved = patched(tracker, overrides)
    try:
        pair, log = alternating_tracks()
    finally:
        patched(tracker, saved)
    first_flags = log[0][2]
    steady = all(flags & (FLAG_JUMP | FLAG_HELD | FLAG_NEW) == 0 and flags & FLAG_VALID
                 for _, _, hop_flags in log[1:] for flags in hop_flags)
    kept = [state.track_point for state in pair.tracks] == [point_number(20, 1), point_number(45, 2)]
    assert all(flags & FLAG_NEW for flags in first_flags)
    assert (steady and kept) == accepted


def base_assign(processed, refined, tracks, score_min, separation=1):
    """The assignment without the free-track rule: a single valid candidate joins any valid track."""
    valid = [processed and c is not None and tracker.signed24(c[1]) >= score_min for c in refined]
    if all(valid):
        direct = tracker.track_distance(refined[0][0], tracks[0]) + tracker.track_distance(refined[1][0], tracks[1])
        exchanged = tracker.track_distance(refined[0][0], tracks[1]) + tracker.track_distance(refined[1][0], tracks[0])
        return exchanged < direct
    if any(valid):
        single = valid.index(True)
        point = refined[single][0]
        if tracks[0].valid and tracks[1].valid:
            target = int(tracker.track_distance(point, tracks[1]) < tracker.track_distance(point, tracks[0]))
        else:
            target = int(tracks[1].valid)
        return target != single
    return False


def path_flags(flags):
    return flags & (FLAG_NEW | FLAG_JUMP | FLAG_HELD | FLAG_LOST)


def single_talker_hops(azimuths, **overrides):
    saved = patched(tracker, overrides)
    try:
        pair = TrackPair(score_min=100, jump_dist=4, jump_hops=2, hold_hops=3, smooth_shift=2)
        quiet = (point_number(60), 50)
        return pair, [pair.update(True, ((point_number(azimuth), 900), quiet))[2] for azimuth in azimuths]
    finally:
        patched(tracker, saved)


@pytest.mark.parametrize("overrides, accepted", [({}, True), ({"assign": base_assign}, False)])
def test_a_talker_who_moves_far_starts_the_free_track(overrides, accepted):
    pair, flags = single_talker_hops([20, 20, 40, 40, 40, 40], **overrides)
    first = [path_flags(hop[0]) for hop in flags]
    second = [path_flags(hop[1]) for hop in flags]
    wanted = (first == [FLAG_NEW, 0, FLAG_HELD, FLAG_HELD, FLAG_HELD, 0x80] and second == [0, 0, FLAG_NEW, 0, 0, 0]
              and pair.tracks[1].track_point == point_number(40))
    assert wanted == accepted


@pytest.mark.parametrize("overrides, accepted", [({}, True), ({"assign": base_assign}, False)])
def test_talkers_who_take_turns_keep_their_tracks(overrides, accepted):
    pair, flags = single_talker_hops([10, 10, 40, 40, 10, 10, 40, 40], **overrides)
    jumps = any(flag & FLAG_JUMP for hop in flags for flag in hop)
    kept = [state.track_point & 0x3F for state in pair.tracks] == [10, 40]
    first_detect = [bool(hop[0] & FLAG_DETECT) for hop in flags]
    turns = first_detect == [True, True, False, False, True, True, False, False]
    assert (turns and not jumps and kept) == accepted


def crossing_hops(**overrides):
    """A moves from azimuth 10 to 50 past B, who is quieter at 30 and unresolved within 16 steps."""
    saved = patched(tracker, overrides)
    try:
        pair = TrackPair(score_min=100)
        for azimuth in range(10, 51, 2):
            quiet = (point_number(30), 600) if abs(azimuth - 30) >= 16 else None
            pair.update(True, ((point_number(azimuth), 900), quiet))
        return pair
    finally:
        patched(tracker, saved)


@pytest.mark.parametrize("overrides, accepted", [({}, True), ({"assign": lambda *args: False}, False)])
def test_crossing_talkers_can_exchange_tracks(overrides, accepted):
    pair = crossing_hops(**overrides)
    swapped = [state.track_point & 0x3F for state in pair.tracks] == [31, 48]
    assert swapped == accepted


def test_no_candidate_is_a_miss_on_both_tracks():
    pair = TrackPair(score_min=100, hold_hops=1)
    pair.update(True, ((point_number(10), 900), (point_number(50), 800)))
    held = pair.update(False, (None, None))[2]
    lost = pair.update(True, ((point_number(10), 50), None))[2]
    assert held == [FLAG_VALID | FLAG_HELD] * 2
    assert lost == [0x80, 0x80] and not any(state.valid for state in pair.tracks)


# the final revision's model

def noise_frames(seed, hops=3):
    rng = np.random.default_rng(seed)
    table = rng.integers(0, 48, (1024, 8)).tolist()
    frames = [tuple(rng.integers(-400, 400, 8).tolist()) for _ in range(160 * hops)]
    return table, frames


@pytest.mark.parametrize("separation, accepted", [(0, True), (1, False)])
def test_final_revision_without_separation_reports_as_the_base(separation, accepted):
    table, frames = noise_frames(5)
    base = ArnpriorModel(table, 1000).run(frames)
    final = ArnpriorModel(table, 1000, talkers=2, separation=separation).run(frames)
    assert ([hop.words for hop in base] == [hop.words for hop in final]) == accepted
    if accepted:
        assert all(hop.words1 == ((0x02 << 24) | hop.number, 0, 0, 0) for hop in final)


def test_second_report_fields():
    table, frames = noise_frames(6, hops=2)
    hops = ArnpriorModel(table, 1000, score_min=-(1 << 23), talkers=2, separation=16).run(frames)
    for hop in hops:
        given = hop.refined[::-1] if hop.exchanged else hop.refined
        assert hop.words[1] >> 20 == given[0][0] and hop.words[2] == given[0][1] & 0xFFFFFFFF
        assert hop.words1[1] >> 20 == given[1][0] and hop.words1[2] == given[1][1] & 0xFFFFFFFF
        assert hop.words1[3] == 2 | int(hop.exchanged)
        assert hop.words1[0] & 0xFFFF == hop.number and hop.words[3] == hop.energy_max
