# ==========================================================================
# wpe_search.py : rood-pattern first search and unit-rood second search
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

RANGE = 32
UNIT_ROOD = ((0, -1), (0, 1), (1, 0), (-1, 0))


def in_range(vector):
    return -RANGE <= vector[0] <= RANGE and -RANGE <= vector[1] <= RANGE


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


# --------------------------------------------------------------------------
# Block costs
# --------------------------------------------------------------------------

class BlockCost:
    """SAD of one 16x16 block against a strip window, with 4x8 patch partials."""

    def __init__(self, window, current, column, row, margin=RANGE):
        self.window = window
        self.block = np.asarray(current[16 * row:16 * row + 16, 16 * column:16 * column + 16],
                                dtype=np.int32)
        self.top = 16 * row + margin
        self.left = 16 * column + margin
        self.cache = {}

    def partials(self, vector):
        if vector not in self.cache:
            top = self.top + vector[1]
            left = self.left + vector[0]
            reference = self.window[top:top + 16, left:left + 16]
            difference = np.abs(self.block - reference)
            # Row quads 0 to 3, left half then right half
            patches = difference.reshape(4, 4, 2, 8).sum(axis=(1, 3)).ravel()
            self.cache[vector] = tuple(int(p) for p in patches)
        return self.cache[vector]

    def cost(self, vector):
        return sum(self.partials(vector))


# --------------------------------------------------------------------------
# Search trace
# --------------------------------------------------------------------------

@dataclass
class Step:
    centre: tuple
    candidates: list                 # in evaluation order, after the skips
    evaluated: int = 0               # candidates whose cost was taken


@dataclass
class SearchResult:
    vector: tuple
    cost: int
    steps: list = field(default_factory=list)
    terminated: bool = False         # ended by THRESHOLD


class Search:
    def __init__(self, costs, threshold):
        self.costs = costs
        self.threshold = threshold
        self.best = None
        self.best_cost = None
        self.steps = []
        self.terminated = False

    def run_step(self, centre, candidates):
        step = Step(centre, list(candidates))
        self.steps.append(step)
        for vector in step.candidates:
            cost = self.costs.cost(vector)
            step.evaluated += 1
            if self.best_cost is None or cost < self.best_cost:
                self.best, self.best_cost = vector, cost
            if self.best_cost < self.threshold:
                self.terminated = True
                return

    def unit_rood(self, urp_limit, previous_points, previous_centre):
        for _ in range(urp_limit):
            if self.terminated:
                return
            centre = self.best
            candidates = []
            for offset in UNIT_ROOD:
                vector = add(centre, offset)
                if not in_range(vector) or vector in previous_points or vector == previous_centre:
                    continue
                candidates.append(vector)
            self.run_step(centre, candidates)
            if self.terminated or self.best == centre:
                return
            previous_points = set(candidates)
            previous_centre = centre

    def result(self):
        return SearchResult(self.best, self.best_cost, self.steps, self.terminated)


def arm_lengths(ros_vectors):
    if not ros_vectors:
        return 2, 2
    xs = [v[0] for v in ros_vectors]
    ys = [v[1] for v in ros_vectors]
    return (max(xs) - min(xs) + 1) >> 1, (max(ys) - min(ys) + 1) >> 1


def arp_candidates(predictor, arm_x, arm_y):
    order = [
        (predictor, False),
        (add(predictor, (0, -arm_y)), arm_y == 0),
        (add(predictor, (arm_x, 0)), arm_x == 0),
        (add(predictor, (0, arm_y)), arm_y == 0),
        (add(predictor, (-arm_x, 0)), arm_x == 0),
        ((0, 0), predictor == (0, 0)),
    ]
    return [vector for vector, skipped in order if not skipped and in_range(vector)]


def first_search(costs, predictor, ros_vectors, threshold, urp_limit):
    arm_x, arm_y = arm_lengths(ros_vectors)
    search = Search(costs, threshold)
    candidates = arp_candidates(predictor, arm_x, arm_y)
    search.run_step(predictor, candidates)
    search.unit_rood(urp_limit, set(candidates), predictor)
    return search.result()


def second_search(costs, start, threshold, urp_limit):
    search = Search(costs, threshold)
    search.run_step(start, [start])
    search.unit_rood(urp_limit, {start}, start)
    return search.result()


# --------------------------------------------------------------------------
# Region of support
# --------------------------------------------------------------------------

# (column offset, row, strip above) of each ROS block, by block row
ROS_TABLE = {
    0: (("left", -1, 0, False), ("above", 0, 3, True), ("above-left", -1, 3, True),
        ("above-right", 1, 3, True)),
    1: (("left", -1, 1, False), ("above", 0, 0, False), ("above-left", -1, 0, False),
        ("below-left", -1, 2, False)),
    2: (("left", -1, 2, False), ("above", 0, 1, False), ("above-left", -1, 1, False),
        ("below-left", -1, 3, False)),
    3: (("left", -1, 3, False), ("above", 0, 2, False), ("above-left", -1, 2, False)),
}


def ros_blocks(column, row, above_used):
    """Present ROS blocks of (column, row) as (name, column, row, from the strip above)."""
    present = []
    for name, column_offset, ros_row, above in ROS_TABLE[row]:
        ros_column = column + column_offset
        if not 0 <= ros_column < 60:
            continue
        if above and not above_used:
            continue
        present.append((name, ros_column, ros_row, above))
    return present
