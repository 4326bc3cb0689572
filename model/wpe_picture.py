# ==========================================================================
# wpe_picture.py : workload, scene-cut and flat test pictures
# ==========================================================================

import numpy as np

PICTURES = ("workload", "scenecut", "flat")

QUADRANT_WIDTH = 1920
QUADRANT_HEIGHT = 1080

LUMA, CB, CR = 0, 1, 2


def tri(t):
    m = np.asarray(t, dtype=np.int64) & 255
    return np.where(m < 128, m, 255 - m)


def hash5(x, y, k):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    return ((x * 2654435761 + y * 40503 + k * 97) & 0xFFFFFFFF) >> 27


def base_y(x, y):
    return 2 * (tri(3 * x + y) + tri(x + 5 * y) + tri(2 * x + 3 * y)) + hash5(x, y, 0)


def base_cb(x, y):
    return 256 + tri(2 * x + y) + hash5(x, y, 1)


def base_cr(x, y):
    return 384 + tri(x + 2 * y) + hash5(x, y, 2)


def picture_coords(quadrant, comp, columns, rows):
    # Quadrant clamp first, then picture coordinates
    width = QUADRANT_WIDTH if comp == LUMA else QUADRANT_WIDTH // 2
    x = np.clip(np.asarray(columns, dtype=np.int64), 0, width - 1)
    y = np.clip(np.asarray(rows, dtype=np.int64), 0, QUADRANT_HEIGHT - 1)
    x = x + width * (quadrant % 2)
    y = y + QUADRANT_HEIGHT * (quadrant // 2)
    return np.meshgrid(x, y)


def reference_samples(picture, quadrant, reference, comp, columns, rows):
    """10-bit reference samples, rows by columns."""
    x, y = picture_coords(quadrant, comp, columns, rows)
    if picture == "flat":
        return np.full(x.shape, 512, dtype=np.int64)
    if comp == LUMA:
        return base_y(x + 4 * reference, y)
    if comp == CB:
        return base_cb(x + 2 * reference, y)
    return base_cr(x + 2 * reference, y)


def current_samples(picture, quadrant, comp, columns, rows):
    """10-bit current samples, rows by columns."""
    x, y = picture_coords(quadrant, comp, columns, rows)
    if comp == LUMA:
        if picture == "scenecut":
            return 2 * (tri(7 * x + 2 * y) + tri(3 * x + 11 * y)) + hash5(x, y, 5)
        faded = (base_y(x - 3, y + 2) * 7 >> 3) + 24 + (hash5(x, y, 3) >> 2)
        return np.minimum(1023, faded)
    if comp == CB:
        return np.minimum(1023, base_cb(x - 1, y + 2) + (hash5(x, y, 4) >> 3))
    return np.minimum(1023, base_cr(x - 1, y + 2) + (hash5(x, y, 4) >> 3))


def samples(picture, kind, quadrant, reference, comp, columns, rows):
    if picture not in PICTURES:
        raise ValueError(f"unknown picture {picture!r}")
    if kind == "reference":
        return reference_samples(picture, quadrant, reference, comp, columns, rows)
    return current_samples(picture, quadrant, comp, columns, rows)
