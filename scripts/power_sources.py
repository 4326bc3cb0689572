#!/usr/bin/env python3
# ==========================================================================
# power_sources.py : feed points on the block's supply pins
# ==========================================================================
"""Feed points along the supply pins of a DEF, for the drop analysis.

Usage: scripts/power_sources.py DEF --layer M9 --pitch 43.2 [--csv NET:FILE]..

Each pin shape of VDD and VSS on the layer gets points on its centre line,
the first and last half a pitch in from its ends.  The points are printed
as TOML for signoff/ogee_wpe_block.toml, and written as CSV (x, y, size, volts)
for the layout's own drop analysis.  A DEF without such pins fails.
"""

import argparse
import re
import sys
from pathlib import Path

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.M | re.S)
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def pin_shapes(text, net, layer):
    """Boxes (um) of the net's pin shapes on the layer; orientation N only."""
    units = int(UNITS.search(text).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    boxes = []
    for name, pin_net, body in PIN.findall(section.group(1)):
        if pin_net != net:
            continue
        for port in body.split("+ PORT")[1:] or [body]:
            placed = PLACED.search(port)
            if not placed:
                raise ValueError(f"pin {name} has no placement")
            if placed.group(3) != "N":
                raise ValueError(f"pin {name} is placed {placed.group(3)}, only N is read")
            origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
            for shape_layer, x0, y0, x1, y1 in SHAPE.findall(port):
                if shape_layer == layer:
                    boxes.append(tuple(value / units for value in (
                        origin_x + int(x0), origin_y + int(y0), origin_x + int(x1), origin_y + int(y1))))
    return boxes


def points_on(box, pitch):
    """Points along the long axis of a box, a pitch apart and centred."""
    x0, y0, x1, y1 = box
    upright = (y1 - y0) >= (x1 - x0)
    length = (y1 - y0) if upright else (x1 - x0)
    count = max(1, int(length // pitch))
    spare = length - (count - 1) * pitch
    start = (y0 if upright else x0) + spare / 2
    centre = (x0 + x1) / 2 if upright else (y0 + y1) / 2
    points = []
    for index in range(count):
        along = start + index * pitch
        points.append((centre, along) if upright else (along, centre))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2)
    parser.add_argument("--size", type=float, default=1.6)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--csv", action="append", default=[], help="NET:FILE")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
        nets = {net: pin_shapes(text, net, args.layer) for net in ("VDD", "VSS")}
    except (OSError, UnicodeDecodeError, ValueError, AttributeError) as error:
        print(f"power_sources: {args.def_file}: cannot be read ({error})", file=sys.stderr)
        return 1
    for net, boxes in nets.items():
        if not boxes:
            print(f"power_sources: {args.def_file}: no {net} pin on {args.layer}", file=sys.stderr)
            return 1

    points = {net: [point for box in sorted(boxes) for point in points_on(box, args.pitch)]
              for net, boxes in nets.items()}

    for request in args.csv:
        net, _, path = request.partition(":")
        volts = args.volts if net == "VDD" else 0.0
        with open(path, "w") as handle:
            for x, y in points[net]:
                handle.write(f"{x:.3f},{y:.3f},{args.size},{volts}\n")

    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        rows = [f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        for start in range(0, len(rows), 3):
            print("    " + ", ".join(rows[start:start + 3]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
