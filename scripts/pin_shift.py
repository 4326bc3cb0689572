#!/usr/bin/env python3
# ==========================================================================
# pin_shift.py : signal pin moves between two block abstracts
# ==========================================================================
"""Compares the signal pins of two LEF abstracts of the block.

    pin_shift.py OLD.lef NEW.lef

Prints the size of each, then for each edge the pins on it, and the least,
mean and largest move of their centres along the edge.  It fails if a pin
is on one abstract only, if a pin changes edge, or if the order of the pins
along an edge differs.
"""

import re
import sys
from collections import defaultdict

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_shift: {path}: {error}")
    size = SIZE.search(text)
    if not size:
        sys.exit(f"pin_shift: {path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in PIN.findall(text):
        if "USE SIGNAL" not in body:
            continue
        rect = RECT.search(body)
        if not rect:
            sys.exit(f"pin_shift: {path}: pin {name} has no shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = min((("west", x), ("east", width - x), ("south", y), ("north", height - y)),
                   key=lambda item: item[1])[0]
        pins[name] = (edge, x, y)
    if not pins:
        sys.exit(f"pin_shift: {path}: no signal pin")
    return width, height, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_w, old_h, old = read_abstract(sys.argv[1])
    new_w, new_h, new = read_abstract(sys.argv[2])
    print(f"old  {old_w:.3f} x {old_h:.3f} um, {len(old)} signal pins")
    print(f"new  {new_w:.3f} x {new_h:.3f} um, {len(new)} signal pins")
    failed = False
    if set(old) != set(new):
        print(f"FAIL pins on one abstract only: {sorted(set(old) ^ set(new))[:5]}")
        failed = True
    moves = defaultdict(list)
    order = defaultdict(lambda: ([], []))
    for name in sorted(set(old) & set(new)):
        edge_old, x_old, y_old = old[name]
        edge_new, x_new, y_new = new[name]
        if edge_old != edge_new:
            print(f"FAIL {name} moves from the {edge_old} edge to the {edge_new} edge")
            failed = True
            continue
        along = 0 if edge_new in ("north", "south") else 1
        moves[edge_new].append((x_new, y_new)[along] - (x_old, y_old)[along])
        order[edge_new][0].append(((x_old, y_old)[along], name))
        order[edge_new][1].append(((x_new, y_new)[along], name))
    print(f"{'edge':6s} {'pins':>5s} {'least':>8s} {'mean':>8s} {'largest':>8s}  um along the edge")
    for edge in ("north", "south", "west", "east"):
        values = moves.get(edge)
        if not values:
            continue
        print(f"{edge:6s} {len(values):5d} {min(values):8.3f} {sum(values) / len(values):8.3f} {max(values):8.3f}")
        if [n for _, n in sorted(order[edge][0])] != [n for _, n in sorted(order[edge][1])]:
            print(f"FAIL the order of the pins on the {edge} edge differs")
            failed = True
    if failed:
        return 1
    print("pin order: same on every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
