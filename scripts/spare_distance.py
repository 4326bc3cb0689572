#!/usr/bin/env python3
# ==========================================================================
# spare_distance.py : distance from each register to a spare island
# ==========================================================================
"""Measure the distance from every register to the nearest whole spare island.

An island is whole when it holds its full mix (--mix KIND=COUNT ...); its
centre is the centre of its cells' box. Registers are the flops that are no
spare. Fails when a register lies beyond --max um, or no island is whole.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^\\?spare_(\d+)_([a-z0-9]+)(?:_\d+)?$")
REGISTER = re.compile(r"^(SDF|DFF)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name] = (master, int(x) / units, int(y) / units)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="KIND=COUNT of one island, tie included")
    parser.add_argument("--max", type=float, required=True, help="distance limit, um")
    args = parser.parse_args()

    mix = {kind: int(count) for kind, count in (item.split("=") for item in args.mix)}
    try:
        sizes = read_sizes(args.lef)
        components = read_components(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare_distance: {args.def_file}: cannot be read ({error})")
        return 1

    islands = defaultdict(list)
    registers = []
    for name, (master, x, y) in components.items():
        if master not in sizes:
            print(f"spare_distance: no size for {master}")
            return 1
        width, height = sizes[master]
        match = SPARE.match(name)
        if match:
            islands[match.group(1)].append((match.group(2), x, y, x + width, y + height))
        elif REGISTER.match(master):
            registers.append((name, x + width / 2, y + height / 2))

    centres = []
    for island, cells in sorted(islands.items()):
        counts = defaultdict(int)
        for kind, *_ in cells:
            counts[kind] += 1
        if dict(counts) != mix:
            print(f"spare_distance: island {island} is not whole ({dict(counts)})")
            continue
        x0 = min(c[1] for c in cells)
        y0 = min(c[2] for c in cells)
        x1 = max(c[3] for c in cells)
        y1 = max(c[4] for c in cells)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not centres or not registers:
        print(f"spare_distance: FAIL, {len(centres)} whole islands, {len(registers)} registers")
        return 1

    distances = sorted((min(math.hypot(cx - x, cy - y) for cx, cy in centres), name)
                       for name, x, y in registers)
    beyond = [entry for entry in distances if entry[0] > args.max]
    median = distances[len(distances) // 2][0]
    worst, worst_name = distances[-1]
    verdict = "FAIL" if beyond else "pass"
    print(f"spare_distance: {verdict}, {len(centres)} whole islands, {len(registers)} registers, "
          f"median {median:.1f} um, farthest {worst:.1f} um ({worst_name}), {len(beyond)} beyond {args.max:g} um")
    return 1 if beyond else 0


if __name__ == "__main__":
    sys.exit(main())
