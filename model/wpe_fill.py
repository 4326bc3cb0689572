# ==========================================================================
# wpe_fill.py : fill clamping, weighting lanes and strip windows
# ==========================================================================

import numpy as np

from wpe_picture import LUMA, QUADRANT_HEIGHT, QUADRANT_WIDTH, samples

STRIPS = 34
STRIPS_PER_HALF = 17
STRIP_WIDTH = 960
STRIP_HEIGHT = 64
BLOCK_COLUMNS = 60
BLOCK_ROWS = 4

WINDOW_MARGIN = 32
LUMA_GROUPS = 64
CHROMA_GROUPS = 32


def strip_origin(strip):
    """Quadrant column and row of the strip's top-left luma sample."""
    return STRIP_WIDTH * (strip // STRIPS_PER_HALF), STRIP_HEIGHT * (strip % STRIPS_PER_HALF)


def eight_bit(values):
    return (np.asarray(values, dtype=np.int64) >> 2) & 255


# --------------------------------------------------------------------------
# Request clamp and beats
# --------------------------------------------------------------------------

def clamp_request(comp, row, group):
    """Legal row and group of a request, and the edge fill mode (None, 0 or 15)."""
    groups = QUADRANT_WIDTH // 16 if comp == LUMA else QUADRANT_WIDTH // 32
    legal_row = min(max(row, 0), QUADRANT_HEIGHT - 1)
    if group < 0:
        return legal_row, 0, 0
    if group >= groups:
        return legal_row, groups - 1, 15
    return legal_row, group, None


def fill_beat(picture, kind, quadrant, reference, comp, row, group):
    """The 16 10-bit samples a beat for (row, group) carries after the clamp."""
    legal_row, legal_group, edge = clamp_request(comp, row, group)
    columns = np.arange(16 * legal_group, 16 * legal_group + 16)
    beat = samples(picture, kind, quadrant, reference, comp, columns, [legal_row])[0]
    if edge is not None:
        beat = np.full(16, beat[edge], dtype=np.int64)
    return beat


# --------------------------------------------------------------------------
# Weighting lanes
# --------------------------------------------------------------------------

def weight_lane(sample, weight, offset, denom):
    """Weighted 8-bit sample: clip(((x * w + round) >> d) + o, 0, 255)."""
    rounding = 1 << (denom - 1) if denom > 0 else 0
    value = ((np.asarray(sample, dtype=np.int64) * weight + rounding) >> denom) + offset
    return np.clip(value, 0, 255)


# --------------------------------------------------------------------------
# Strip windows
# --------------------------------------------------------------------------

def luma_window(picture, quadrant, reference, strip, weights=None):
    """8-bit reference luma, strip rows -32..95 by strip columns -32..991."""
    x0, y0 = strip_origin(strip)
    columns = np.arange(x0 - WINDOW_MARGIN, x0 + 16 * (LUMA_GROUPS - 2))
    rows = np.arange(y0 - WINDOW_MARGIN, y0 + STRIP_HEIGHT + WINDOW_MARGIN)
    window = eight_bit(samples(picture, "reference", quadrant, reference, LUMA, columns, rows))
    if weights is not None:
        window = weight_lane(window, *weights)
    return window


def chroma_window(picture, quadrant, reference, strip, comp):
    """8-bit reference chroma, strip rows -32..95 by strip chroma columns -16..495."""
    x0, y0 = strip_origin(strip)
    columns = np.arange(x0 // 2 - 16, x0 // 2 + 16 * (CHROMA_GROUPS - 1))
    rows = np.arange(y0 - WINDOW_MARGIN, y0 + STRIP_HEIGHT + WINDOW_MARGIN)
    return eight_bit(samples(picture, "reference", quadrant, reference, comp, columns, rows))


def current_strip(picture, quadrant, strip, comp):
    """8-bit current samples of the strip, 64 rows; rows past 1079 repeat it."""
    x0, y0 = strip_origin(strip)
    width = STRIP_WIDTH if comp == LUMA else STRIP_WIDTH // 2
    first = x0 if comp == LUMA else x0 // 2
    columns = np.arange(first, first + width)
    rows = np.arange(y0, y0 + STRIP_HEIGHT)
    return eight_bit(samples(picture, "current", quadrant, 0, comp, columns, rows))
