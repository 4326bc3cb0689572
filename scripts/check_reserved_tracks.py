#!/usr/bin/env python3
# ==========================================================================
# check_reserved_tracks.py : reserved tracks kept free of wires
# ==========================================================================
"""Fail if a signal wire or via of a routed DEF lies on a reserved track.

Usage: scripts/check_reserved_tracks.py DEF --layer M7 --every 3 [--lef ABSTRACT --tech TECH.lef]

Every N-th track of the layer's X grid, counted from the first, is
reserved.  Signal wires may not touch one, and supply straps on the layer
must keep a wire's spacing from it; supply vias may cross it.  Vias are
checked only where a wire on the layer ends on them.  A DEF without units, that
grid, a NETS section or any signal wire on the layer fails.

With --lef, the block's LEF abstract is held to the same tracks: no
obstruction of the layer may come closer to a wire on a reserved track than
the technology LEF's spacing table asks for the wider of the two, with the
obstruction at its design-rule width if it has one and else at its own
width.  An abstract without an obstruction on the layer fails.
"""

import argparse
import re
import sys
from pathlib import Path

from check_parent_route import obstruction_width, read_abstract, read_tech

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
TRACKS = re.compile(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_NAME = re.compile(r"^[A-Za-z_]\S*$")


def read_tracks(text, layer):
    """Track grid of the layer that runs along the routing direction."""
    grids = {}
    for axis, start, count, step, name in TRACKS.findall(text):
        if name == layer:
            grids[axis] = (int(start), int(count), int(step))
    return grids


def signal_segments(text, layer):
    """(x0, y0, x1, y1, net) of every routed segment on the layer."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    segments = []
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
            words = part.split()
            if not words or words[0] != layer:
                continue
            points = POINT.findall(part)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None:
                    segments.append((previous[0], previous[1], x, y, net))
                elif len(points) == 1:
                    segments.append((x, y, x, y, net))
                previous = (x, y)
    return segments


def supply_segments(text, layer):
    """(x0, y0, x1, y1, width, net) of every supply stripe on the layer."""
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        return []
    segments = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        pattern = (r"(?:ROUTED|NEW)\s+" + re.escape(layer) + r"\s+(\d+)[^()]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                   r"\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
        for width, x0, y0, x1, y1 in re.findall(pattern, statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            segments.append((int(x0), int(y0), int(x1), int(y1), int(width), net))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    parser.add_argument("--half-width", type=float, default=0.016, help="wire half width in um")
    parser.add_argument("--lef", help="LEF abstract of the block")
    parser.add_argument("--tech", help="technology LEF, for the spacing table (with --lef)")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
    except (OSError, UnicodeDecodeError) as error:
        print(f"check_reserved_tracks: {args.def_file}: cannot be read ({error})")
        return 1

    units = UNITS.search(text)
    grids = read_tracks(text, args.layer)
    if not units or not grids:
        print(f"check_reserved_tracks: {args.def_file}: no units or no {args.layer} track grid")
        return 1
    dbu = int(units.group(1))
    half = round(args.half_width * dbu)

    try:
        segments = signal_segments(text, args.layer)
    except ValueError as error:
        print(f"check_reserved_tracks: {args.def_file}: {error}")
        return 1

    # The reservation runs along the layer: every N-th track at fixed X
    if "X" not in grids:
        print(f"check_reserved_tracks: {args.def_file}: no {args.layer} tracks across X")
        return 1
    start, count, step = grids["X"]
    reserved = [start + index * step for index in range(0, count, args.every)]
    failures = []
    for x0, y0, x1, y1, net in segments:
        low, high = min(x0, x1), max(x0, x1)
        for centre in reserved:
            if low - half < centre + half and high + half > centre - half:
                failures.append((net, x0, y0, x1, y1, centre))
                break
    checked = len(segments)
    if not checked:
        print(f"check_reserved_tracks: {args.def_file}: no signal wire on {args.layer}, nothing checked")
        return 1

    # Supply straps may cross a reserved track only with a via
    spacing = 2 * half
    for x0, y0, x1, y1, width, net in supply_segments(text, args.layer):
        low, high = min(x0, x1) - width // 2, max(x0, x1) + width // 2
        for centre in reserved:
            if low - spacing < centre + half and high + spacing > centre - half:
                failures.append((net, x0, y0, x1, y1, centre))
                break

    # The abstract leaves room for a wire on each reserved track
    blocked = []
    if args.lef:
        if not args.tech:
            print("check_reserved_tracks: --lef needs --tech")
            return 1
        try:
            tech = read_tech([args.tech])
            abstract = read_abstract(args.lef, tech)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"check_reserved_tracks: {args.lef}: cannot be read ({error})")
            return 1
        if args.layer not in tech.layers or tech.dbu != dbu:
            print(f"check_reserved_tracks: {args.tech}: no {args.layer}, or units other than the DEF's")
            return 1
        layer = tech.layers[args.layer]
        rects = [(rect, obstruction_width(tech, args.layer, rect, rule_width))
                 for name, rect, rule_width in abstract["obs"] if name == args.layer]
        if not rects:
            print(f"check_reserved_tracks: {args.lef}: no {args.layer} obstruction")
            return 1
        for rect, width in rects:
            need = layer.spacing(max(width, 2 * half))
            for centre in reserved:
                if rect[0] < centre + half + need and rect[2] > centre - half - need:
                    blocked.append((rect, width, need, centre))
                    break
        if blocked:
            print(f"check_reserved_tracks: {args.lef}: FAIL, {len(blocked)} {args.layer} obstructions "
                  f"too near a wire on a reserved track")
            for rect, width, need, centre in blocked[:5]:
                print(f"  {rect} read at width {width} needs {need} from the wire on track {centre}")
        else:
            print(f"check_reserved_tracks: {args.lef}: pass ({len(rects)} {args.layer} obstructions, "
                  f"{len(reserved)} reserved tracks open at the spacing table's distance)")

    if blocked and not failures:
        return 1
    if failures:
        print(f"check_reserved_tracks: {args.def_file}: FAIL, {len(failures)} {args.layer} segments on reserved tracks")
        for net, x0, y0, x1, y1, centre in failures[:20]:
            print(f"  {net} ({x0} {y0}) ({x1} {y1}) on track {centre}")
        return 1
    print(f"check_reserved_tracks: {args.def_file}: pass ({checked} {args.layer} segments, "
          f"every {args.every} tracks reserved)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
