#!/usr/bin/env python3
# ==========================================================================
# abstract_tracks.py : reserved M7 tracks opened in the LEF abstract
# ==========================================================================
"""Open the reserved tracks of one layer in a block's LEF abstract.

Usage: flow/abstract_tracks.py ABSTRACT.lef ROUTED.def --layer M7 --every 3
       --width 0.032 --spacing 0.032 -o OUT.lef

The abstract is written with each used layer blocked over the whole block.
On the reserved layer that one obstruction is replaced by strips between
the reserved tracks, so that the chip's router can run its wires on every
N-th track of the layer's X grid (counted from the first) across the block.
Each strip keeps the given spacing from a wire of the given width on a
reserved track.  An abstract without the layer's obstruction, or a DEF
without that track grid, stops the script.
"""

import argparse
import re
import sys
from pathlib import Path

TRACKS = re.compile(r"^\s*TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", re.M)
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    parser.add_argument("--width", type=float, default=0.032, help="wire width in um")
    parser.add_argument("--spacing", type=float, default=0.032, help="wire spacing in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lef = Path(args.lef).read_text()
    text = Path(args.def_file).read_text()
    units = UNITS.search(text)
    grid = [match for match in TRACKS.findall(text) if match[3] == args.layer]
    size = SIZE.search(lef)
    if not units or not grid or not size:
        print(f"abstract_tracks: no units, no {args.layer} X tracks or no block size")
        return 1
    dbu = int(units.group(1))
    start, count, step = (int(value) for value in grid[0][:3])
    width, height = float(size.group(1)), float(size.group(2))

    # The one obstruction of the layer, as the abstract writer gives it
    obstruction = re.compile(r"(^\s*LAYER\s+" + re.escape(args.layer) + r"\s*;\s*\n)(\s*RECT[^;]*;\s*\n)+", re.M)
    obs = lef[lef.index("\n  OBS"):] if "\n  OBS" in lef else ""
    found = obstruction.search(obs)
    if not found:
        print(f"abstract_tracks: {args.lef} has no {args.layer} obstruction")
        return 1

    keep = args.width / 2 + args.spacing
    centres = [(start + index * step) / dbu for index in range(0, count, args.every)]
    strips = []
    left = 0.0
    for centre in centres:
        right = centre - keep
        if right > left:
            strips.append((left, right))
        left = centre + keep
    if width > left:
        strips.append((left, width))
    lines = [found.group(1)]
    lines += [f"     RECT  {x0:.3f} 0 {x1:.3f} {height:.3f} ;\n" for x0, x1 in strips]
    new_obs = obs[:found.start()] + "".join(lines) + obs[found.end():]
    result = lef[:len(lef) - len(obs)] + new_obs
    header = (f"# Written by flow/abstract_tracks.py: {len(centres)} reserved {args.layer} tracks "
              f"open, every {args.every} from x = {start / dbu:.3f} um\n")
    Path(args.output).write_text(header + result)
    print(f"abstract_tracks: {args.output}: {len(centres)} reserved {args.layer} tracks open, "
          f"{len(strips)} strips")
    return 0


if __name__ == "__main__":
    sys.exit(main())
