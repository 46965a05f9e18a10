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
