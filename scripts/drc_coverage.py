#!/usr/bin/env python3
# ==========================================================================
# drc_coverage.py : die windows checked by sign-off's DRC draws
# ==========================================================================
"""Counts the 10 um windows of the die that sign-off's DRC deck has run on.

Each draw leaves one clipped GDS a window (drc/window*.gds), which holds
the window and whatever crosses its edge.  A window is the one of its
neighbourhood that the most of those shapes touch.  Every draw must have
run on the GDS named by --gds, by the checksum in the run's record of its
inputs, so that a count never mixes layouts.
"""

import argparse
import glob
import hashlib
import json
import math
import os
import sys
from multiprocessing import Pool
from collections import Counter

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0
REACH_UM = 16.0
HALO_UM = 1.0


def fail(message):
    print(f"drc_coverage: {message}", file=sys.stderr)
    sys.exit(1)


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    small = int(round(SMALL_UM / layout.dbu))
    regions = []
    guesses = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region = region.with_bbox_width(0, small).with_bbox_height(0, small)
        if region.is_empty():
            continue
        regions.append(region)
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < REACH_UM and box.height() < REACH_UM:
            guesses.append((int(box.center().x // pitch_x), int(box.center().y // pitch_y)))
    if not guesses:
        fail(f"no window found in {path}")

    # Shapes that touch a window are kept whole, so the guess can be a
    # neighbour. Every shape touches its own window, and fewer touch any
    # other, so the window is the one of the neighbourhood that the most
    # shapes touch.
    column, row = Counter(guesses).most_common(1)[0][0]
    halo = int(round(HALO_UM / layout.dbu))
    best = None
    for near_column in (column - 1, column, column + 1):
        for near_row in (row - 1, row, row + 1):
            box = db.DBox(near_column * pitch_x, near_row * pitch_y,
                          (near_column + 1) * pitch_x, (near_row + 1) * pitch_y)
            area = db.Region(box.to_itype(layout.dbu).enlarged(halo, halo))
            apart = sum(region.not_interacting(area).count() for region in regions)
            if best is None or apart < best[0]:
                best = (apart, (near_column, near_row))
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc/ folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--map", action="store_true", help="print the windows, top row first")
    parser.add_argument("--gds", required=True, help="the layout every draw must have run on")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # Draws count only on the one layout: each run's record of its inputs
    # must hold this GDS's checksum
    try:
        checksum = hashlib.sha256(open(args.gds, "rb").read()).hexdigest()
    except OSError as error:
        fail(f"{args.gds}: {error}")

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    pitch_x = args.die[0] / columns
    pitch_y = args.die[1] / rows
    total = columns * rows

    covered = set()
    uncertain = 0
    for run in args.runs:
        # Only a draw that ran to its end and passed counts
        report = os.path.join(run, "report.json")
        if not os.path.isfile(report):
            fail(f"no {report}: the draw did not end")
        record = json.load(open(report))
        status = record.get("checks", {}).get("drc", {}).get("status")
        if status != "pass":
            fail(f"{run}: drc is {status}, not pass")
        layouts = [value for key, value in record.get("inputs", {}).items() if key.endswith(".gds")]
        if layouts != [checksum]:
            fail(f"{run}: drawn on another layout than {args.gds}")
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            fail(f"no window in {run}/drc")
        with Pool(args.jobs) as pool:
            drawn = set(pool.starmap(window_of, [(path, pitch_x, pitch_y) for path in files]))
        # Two windows of one draw on one place means one was placed wrong, so
        # the count is then a lower bound
        if len(drawn) != len(files):
            uncertain += len(files) - len(drawn)
            print(f"{run}: note: {len(files)} windows placed on {len(drawn)} places")
        covered |= drawn
        print(f"{run}: {len(files)} windows, {len(covered)} of {total} checked so far", flush=True)

    if args.map:
        for row in range(rows - 1, -1, -1):
            print("".join("#" if (column, row) in covered else "." for column in range(columns)))
    if uncertain:
        print(f"coverage: at least {len(covered)} of {total} windows ({uncertain} not placed for certain)")
    else:
        print(f"coverage: {len(covered)} of {total} windows")


if __name__ == "__main__":
    main()
