#!/usr/bin/env python3
# ==========================================================================
# lane_figures.py : strip figure of each moment lane count
# ==========================================================================
"""Print the strip figure of workload runs at several moment lane counts.

Usage: scripts/lane_figures.py LANES:LOG..

Fails when a log cannot be read, or lacks its figure or pass breakdown.
"""

import re
import sys
from pathlib import Path

BOUND = 75000

FIGURE = re.compile(r"^FIGURE strip_cycles (\S+)\s*$", re.M)
PASSES = re.compile(r"^unweighted pass (\S+) cycles, weighted pass (\S+) cycles, fit (\S+) cycles\s*$",
                    re.M)


def whole(word, what):
    if not word.isdigit():
        raise ValueError(f"{what} '{word}' is not a number")
    return int(word)


def figures_of(path):
    text = Path(path).read_text()
    figures = FIGURE.findall(text)
    passes = PASSES.findall(text)
    if len(figures) != 1:
        raise ValueError(f"{len(figures)} strip_cycles lines, one expected")
    if len(passes) != 1:
        raise ValueError(f"{len(passes)} pass breakdown lines, one expected")

    total = whole(figures[0], "strip_cycles")
    unweighted, weighted, fit = (whole(word, "cycle count") for word in passes[0])
    if unweighted + weighted + fit != total:
        raise ValueError(f"passes add up to {unweighted + weighted + fit}, not {total}")
    return unweighted, weighted, fit, total


def main():
    if len(sys.argv) < 2:
        print(__doc__, file=sys.stderr)
        return 1

    rows = []
    failed = False
    for argument in sys.argv[1:]:
        lanes, _, path = argument.partition(":")
        if not lanes.isdigit() or not path:
            print(f"lane_figures: '{argument}' is not LANES:LOG")
            failed = True
            continue
        try:
            rows.append((int(lanes), *figures_of(path)))
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"lane_figures: {path}: {error}")
            failed = True

    # Table
    print(f"{'lanes':>5}  {'unweighted':>10}  {'weighted':>8}  {'fit':>5}  {'strip':>6}  {'margin':>6}")
    for lanes, unweighted, weighted, fit, total in rows:
        print(f"{lanes:>5}  {unweighted:>10}  {weighted:>8}  {fit:>5}  {total:>6}  {BOUND - total:>6}")

    over = [row for row in rows if row[4] > BOUND]
    for row in over:
        print(f"lane_figures: {row[0]} lanes take {row[4]} cycles, above {BOUND}")
    return 1 if failed or over else 0


if __name__ == "__main__":
    sys.exit(main())
