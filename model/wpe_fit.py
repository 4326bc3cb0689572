# ==========================================================================
# wpe_fit.py : region moments, region words and the fit
# ==========================================================================

from dataclasses import dataclass

import numpy as np

LUMA_REGION_PAIRS = 4096
CHROMA_REGION_PAIRS = 2048

SUM_FIELDS = (("sx", 20), ("sy", 20), ("sxx", 28), ("syy", 28), ("sxy", 28))
MEASURED_BIT = 124


# --------------------------------------------------------------------------
# Moments and region words
# --------------------------------------------------------------------------

def moments(reference, current):
    """(Σx, Σy, Σx², Σy², Σxy) with x the reference and y the current sample."""
    x = np.asarray(reference, dtype=np.int64).ravel()
    y = np.asarray(current, dtype=np.int64).ravel()
    return (int(x.sum()), int(y.sum()), int((x * x).sum()), int((y * y).sum()), int((x * y).sum()))


def add_moments(a, b):
    return tuple(p + q for p, q in zip(a, b))


def region_word(sums, measured=True):
    word = 0
    position = 0
    for (name, width), value in zip(SUM_FIELDS, sums):
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << position
        position += width
    return word | (int(measured) << MEASURED_BIT)


def region_sums(word):
    sums = []
    position = 0
    for _, width in SUM_FIELDS:
        sums.append((word >> position) & ((1 << width) - 1))
        position += width
    return tuple(sums), bool((word >> MEASURED_BIT) & 1)


def region_slot(strip, column):
    """Region index R and its (bank within the component, address)."""
    region = 15 * strip + (column >> 2)
    return region, (region >> 8) & 1, region & 255


# --------------------------------------------------------------------------
# Fit
# --------------------------------------------------------------------------

def rnd(p, q):
    """p / q rounded half away from zero, q > 0."""
    if q <= 0:
        raise ValueError("rnd divisor must be positive")
    magnitude = (2 * abs(p) + q) // (2 * q)
    return magnitude if p >= 0 else -magnitude


@dataclass
class Solution:
    weight: int
    offset: int
    flat: bool
    clamped: bool


@dataclass
class FitResult:
    weight: int
    offset: int
    regions: int
    rejected: int
    clamped: bool
    all_rejected: bool
    flat: bool
    empty: bool


def clamp(value, low, high):
    return min(max(value, low), high)


def solve(region_list, pairs, denom):
    """Least-squares weight and offset over a non-empty region set.

    The weight is clamped before the offset is formed from it, and the offset
    is clamped last, so both fit the record and the weighting lanes.
    """
    unity = 1 << denom
    count = len(region_list) * pairs
    sx, sy, sxx, _, sxy = (sum(column) for column in zip(*region_list))
    den = count * sxx - sx * sx
    if den == 0:
        raw_offset = rnd(sy - sx, count)
        offset = clamp(raw_offset, -128, 127)
        return Solution(unity, offset, True, offset != raw_offset)
    num = count * sxy - sx * sy
    raw_weight = rnd(num << denom, den)
    weight = clamp(raw_weight, unity - 128, unity + 127)
    raw_offset = rnd((sy << denom) - weight * sx, count << denom)
    offset = clamp(raw_offset, -128, 127)
    return Solution(weight, offset, False, (weight, offset) != (raw_weight, raw_offset))


def scaled_residual(sums, pairs, denom, weight, offset):
    """2^(2d) times the region's squared residual."""
    sx, sy, sxx, syy, sxy = sums
    d = denom
    return ((syy << 2 * d) + weight * weight * sxx + ((offset * offset * pairs) << 2 * d)
            - ((weight * sxy) << (d + 1)) - ((offset * sy) << (2 * d + 1))
            + ((weight * offset * sx) << (d + 1)))


def fit_component(region_list, pairs, denom, limit):
    if not region_list:
        return FitResult(1 << denom, 0, 0, 0, False, False, False, True)

    first = solve(region_list, pairs, denom)

    bound = (limit * pairs) << (2 * denom)
    kept = [sums for sums in region_list
            if scaled_residual(sums, pairs, denom, first.weight, first.offset) <= bound]
    rejected = len(region_list) - len(kept)

    if kept:
        final = solve(kept, pairs, denom)
        regions = len(kept)
    else:
        final = first
        regions = len(region_list)

    return FitResult(final.weight, final.offset, regions, rejected, final.clamped, not kept,
                     final.flat, False)
