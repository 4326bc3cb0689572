#!/usr/bin/env python3
# ==========================================================================
# outline.py : die and core outline from the synthesized cell area
# ==========================================================================
"""Derive the core outline of ogee_wpe from utilization and aspect ratio.

Usage: flow/outline.py NETLIST LEF.. [-o flow/outline.tcl]

The area counted is the one that the floorplan holds after the scan swap:
standard cells with every flop at its scan twin's size, tap cells and
macros.  The settings come from flow/config.mk.
"""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Widths snap to sites and M5 tracks, heights to rows and M4 tracks
WIDTH_STEP = 0.432
HEIGHT_STEP = 2.16
TAP_MASTER = "TAPCELL_ASAP7_75t_R"


def fail(message):
    print(f"outline: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_instances(netlist, sizes):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in sizes:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    match = re.match(r"DFFLQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        return f"SDFLx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return master


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("-o", "--output", default="flow/outline.tcl")
    args = parser.parse_args()

    settings = read_settings(args.config)
    utilization = float(settings["CORE_UTILIZATION"]) / 100
    aspect = float(settings["CORE_ASPECT"])
    margin = float(settings["CORE_MARGIN"])
    tap_distance = float(settings["TAP_DISTANCE"])

    sizes = read_sizes(args.lefs)
    counts = read_instances(args.netlist, sizes)
    if not counts:
        fail(f"no library cell found in {args.netlist}")

    # ----------------------------------------------------------------------
    # Areas
    # ----------------------------------------------------------------------
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    flops = 0
    macros = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if height > 2 * ROW_HEIGHT:
            macro_area += width * height * count
            macros += count
            continue
        twin = scan_twin(master)
        if twin != master:
            flops += count
            # reset synchronizers stay plain; the difference is a few cells
        width, height = sizes.get(twin, sizes[master])
        cell_area += width * height * count
        cells += count
    tap_width, tap_height = sizes[TAP_MASTER]

    # Taps: one at each row end and one every two tap distances in between,
    # alternating rows; iterate since the row count follows the height.
    core_area = (cell_area + macro_area) / utilization
    for _ in range(20):
        height = math.sqrt(core_area / aspect)
        rows = height / ROW_HEIGHT
        taps = rows * (2 + aspect * height / (2 * tap_distance))
        core_area = (cell_area + macro_area + taps * tap_width * tap_height) / utilization

    height = snap(math.sqrt(core_area / aspect), HEIGHT_STEP)
    width = snap(core_area / height, WIDTH_STEP)
    rows = round(height / ROW_HEIGHT)
    taps = rows * (2 + width / (2 * tap_distance))
    tap_area = taps * tap_width * tap_height
    achieved = (cell_area + macro_area + tap_area) / (width * height)

    # ----------------------------------------------------------------------
    # Outline
    # ----------------------------------------------------------------------
    lines = [
        "# " + "=" * 74,
        "# outline.tcl : die and core outline, written by flow/outline.py",
        "# " + "=" * 74,
        "#",
        f"# netlist          {args.netlist}",
        f"# standard cells   {cells:8d}  ({flops} flops at scan size)",
        f"# cell area        {cell_area:10.1f} um2",
        f"# macros           {macros:8d}",
        f"# macro area       {macro_area:10.1f} um2",
        f"# tap estimate     {int(taps):8d}  {tap_area:8.1f} um2",
        f"# target           {utilization * 100:.1f} % at {aspect} : 1",
        f"# core             {width:.3f} x {height:.3f} um, {rows} rows",
        f"# utilization      {achieved * 100:.2f} %",
        "",
        f"set outline(core_width)  {width:.3f}",
        f"set outline(core_height) {height:.3f}",
        f"set outline(margin)      {margin:.3f}",
        f"set outline(core) {{{margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}}}",
        f"set outline(die)  {{0 0 {2 * margin + width:.3f} {2 * margin + height:.3f}}}",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[5:14]))


if __name__ == "__main__":
    main()
