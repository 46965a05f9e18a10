"""Grid search of the grid engine: a coarse pass, then a fine pass around the best candidates."""

from kernels import score as point_score

POINTS = 1024
COARSE_STEP = 4
CANDIDATES = 4
FINE_REACH = 3


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def rank(scored):
    """Order (point, score) pairs by score, higher first, ties to the lower point."""
    return sorted(scored, key=lambda item: (-item[1], item[0]))


def fine_points(candidate):
    return [p for p in range(candidate - FINE_REACH, candidate + FINE_REACH + 1)
            if p != candidate and 0 <= p < POINTS]


def search(gcc_store, delay_table, score=point_score):
    """Best point and its score for one hop.

    gcc_store[p] holds pair p's 32 GCC words, delay_table[p] point p's eight
    delays. The score is returned as a signed 24-bit value.
    """
    def evaluate(point):
        return signed24(score(gcc_store, delay_table[point]))

    coarse = [(p, evaluate(p)) for p in range(0, POINTS, COARSE_STEP)]
    top = rank(coarse)[:CANDIDATES]

    finalists = list(top)
    for candidate, _ in top:
        finalists += [(p, evaluate(p)) for p in fine_points(candidate)]

    return rank(finalists)[0]


def azimuth_distance(point, other):
    """Azimuth steps between two points; the azimuth index is a line, without wrap-around."""
    return abs((point & 0x3F) - (other & 0x3F))


def search_two(gcc_store, delay_table, separation, score=point_score):
    """The two refined points of the final revision.

    Returns the best near point and the best far point, or None for the far
    point when no scored point is far. A point is far when separation is not
    0, its azimuth is at least separation steps from the best coarse point, and
    it is neither a near candidate nor a fine point of one.
    """
    def evaluate(point):
        return signed24(score(gcc_store, delay_table[point]))

    coarse = [(p, evaluate(p)) for p in range(0, POINTS, COARSE_STEP)]
    top = rank(coarse)[:CANDIDATES]
    first = top[0][0]

    def apart(point):
        return separation != 0 and azimuth_distance(point, first) >= separation

    near_candidates = [p for p, _ in top if not apart(p)]

    def far(point):
        return apart(point) and all(abs(point - c) > FINE_REACH for c in near_candidates)

    candidates = list(top)
    far_coarse = [item for item in coarse if far(item[0])]
    if far_coarse and not any(far(p) for p, _ in top):
        candidates.append(rank(far_coarse)[0])

    scored = list(candidates)
    for candidate, _ in candidates:
        scored += [(p, evaluate(p)) for p in fine_points(candidate)]

    near_side = [item for item in scored if not far(item[0])]
    far_side = [item for item in scored if far(item[0])]
    return rank(near_side)[0], (rank(far_side)[0] if far_side else None)
