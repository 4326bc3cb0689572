#!/usr/bin/env python3
# ==========================================================================
# abstract_tracks.py : reserved tracks and pin cut-outs in the abstract
# ==========================================================================
"""Open the reserved tracks and the signal pins in a block's LEF abstract.

Usage: flow/abstract_tracks.py BLOCKED.lef ROUTED.def --tech TECH.lef
       [--lef CELLS.lef ...] --layer M7 --every 3 -o OUT.lef
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_parent_route import (block_metal, distance, grow, overlaps, read_design, read_tech,  # noqa: E402
                                width_of)

OBS = re.compile(r"^(\s*)OBS\s*\n(.*?)^(\s*)END\s*\n", re.M | re.S)


def read_obstructions(text, dbu):
    """[layer, header words, rects in dbu] of the OBS section, in order."""
    found = OBS.search(text)
    if not found:
        raise ValueError("no OBS section")
    groups = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            groups.append([words[1], words[2:], []])
        elif words[0] == "RECT" and groups:
            groups[-1][2].append(tuple(round(float(value) * dbu) for value in words[1:5]))
        else:
            raise ValueError(f"OBS statement {' '.join(words[:3])} is not handled")
    return found, groups


def write_obstructions(groups, dbu, indent):
    lines = [f"{indent}OBS\n"]
    for layer, extra, rects in groups:
        lines.append(f"{indent}  LAYER {' '.join([layer] + extra)} ;\n")
        for rect in rects:
            values = " ".join(f"{value / dbu:.3f}" for value in rect)
            lines.append(f"{indent}   RECT  {values} ;\n")
    lines.append(f"{indent}END\n")
    return "".join(lines)


def subtract(rect, holes):
    """The rectangle less the holes, as rectangles in columns."""
    holes = [hole for hole in holes if hole[0] < rect[2] and rect[0] < hole[2] and hole[1] < rect[3] and rect[1] < hole[3]]
    edges = sorted({rect[0], rect[2]} | {min(max(x, rect[0]), rect[2]) for hole in holes for x in (hole[0], hole[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((max(hole[1], rect[1]), min(hole[3], rect[3])) for hole in holes
                      if hole[0] < right and left < hole[2])
        free = []
        bottom = rect[1]
        for low, high in cuts:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < rect[3]:
            free.append((bottom, rect[3]))
        if columns and columns[-1][2] == free and columns[-1][1] == left:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, low, right, high) for left, right, free in columns for low, high in free]


def master_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^\s*MACRO\s+(\S+)\s*\n.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S):
            sizes[name] = (round(float(width) * dbu), round(float(height) * dbu))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef-views", nargs="*", default=[], help="cell and macro LEFs of the block")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        tech = read_tech([args.tech])
        lef = Path(args.lef).read_text()
        found, groups = read_obstructions(lef, tech.dbu)
    except (OSError, ValueError) as error:
        print(f"abstract_tracks: {error}")
        return 1
    dbu = tech.dbu
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not size or args.layer not in tech.layers:
        print(f"abstract_tracks: {args.lef}: no block size, or {args.layer} is not in the technology LEF")
        return 1
    outline = (0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))

    # Signal pins of the abstract
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
        if re.search(r"\bUSE\s+(POWER|GROUND)\s*;", body):
            continue
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif words and words[0] == "RECT":
                pins.append((name, layer, tuple(round(float(value) * dbu) for value in words[1:5])))
    pin_layers = {layer for _, layer, _ in pins}

    try:
        design = read_design(args.def_file, tech, keep_layers=pin_layers | {args.layer})
    except (OSError, ValueError, KeyError) as error:
        print(f"abstract_tracks: {args.def_file}: {error}")
        return 1
    grid = [track for track in design.tracks if track[0] == "X" and track[4] == args.layer]
    if not grid:
        print(f"abstract_tracks: {args.def_file}: no {args.layer} X tracks")
        return 1
    _, start, count, step, _ = grid[0]

    # --------------------------------------------------------------------------
    # Reserved tracks
    # --------------------------------------------------------------------------
    # The router reads an obstruction at its own width, so the wide strips
    # between reserved tracks would ask the wide-metal spacing of a wire on a
    # track.  Every layer that is opened here carries its least width as
    # design-rule width instead.  That holds only while the block's own metal
    # within reach of the wide rule of an opening is no wider, which is
    # checked against the routed DEF below.
    layer = tech.layers[args.layer]
    wire = layer.width
    keep = wire // 2 + layer.spacing(wire)
    centres = [start + index * step for index in range(0, count, args.every)]
    strips = []
    left = outline[0]
    for centre in centres:
        if centre - keep > left:
            strips.append((left, outline[1], centre - keep, outline[3]))
        left = centre + keep
    if outline[2] > left:
        strips.append((left, outline[1], outline[2], outline[3]))
    reserved = [group for group in groups if group[0] == args.layer]
    if not reserved:
        print(f"abstract_tracks: {args.lef} has no {args.layer} obstruction")
        return 1
    reserved[0][2] = strips
    for extra in reserved[1:]:
        groups.remove(extra)

    # --------------------------------------------------------------------------
    # Pin cut-outs
    # --------------------------------------------------------------------------
    # A pin under its own layer's obstruction is cut out of it with one
    # spacing of clearance.  Block metal of another net within the cut-out
    # plus its spacing to a parent wire would be open to a short.
    cutouts = {}
    for name, pin_layer, rect in pins:
        covered = any(obs_layer == pin_layer and overlaps(obs_rect, rect)
                      for obs_layer, _, rects in groups for obs_rect in rects)
        if covered:
            metal = tech.layers[pin_layer]
            clearance = metal.spacing(max(metal.width, width_of(rect)))
            box = grow(rect, clearance)
            box = (max(box[0], outline[0]), max(box[1], outline[1]),
                   min(box[2], outline[2]), min(box[3], outline[3]))
            cutouts.setdefault(pin_layer, []).append((name, box, clearance))
    opened = {args.layer} | set(cutouts)
    for group in groups:
        if group[0] in opened:
            group[1] = ["DESIGNRULEWIDTH", f"{tech.layers[group[0]].width / dbu:.3f}"]

    # --------------------------------------------------------------------------
    # Block metal against the openings
    # --------------------------------------------------------------------------
    # A parent wire keeps the spacing from the obstruction, so within a
    # cut-out it reaches no further than the pin.  Metal of another net may
    # not lie in the cut-out nor within its spacing of the pin; metal that
    # the obstruction still covers at the cut-out's edge is counted.
    nets_of_pins = {name: pin["net"] for name, pin in design.pins.items()}
    for name, _, _ in pins:
        if name not in nets_of_pins:
            print(f"abstract_tracks: pin {name} of the abstract is not in {args.def_file}")
            return 1
    pin_rects = {name: rect for name, _, rect in pins}
    bin_size = 1000
    bins = {}
    for pin_layer, boxes in cutouts.items():
        for name, box, _ in boxes:
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    bins.setdefault((pin_layer, bx, by), []).append((name, box))
    period = step * args.every
    faults = []
    widest = {}
    edge_neighbours = set()
    for shape_layer, rect, net in block_metal(design, opened):
        metal = tech.layers[shape_layer]
        wide = metal.spacing(outline[3])
        width = width_of(rect)
        near = min(rect[0] - outline[0], rect[1] - outline[1], outline[2] - rect[2], outline[3] - rect[3]) < wide
        if shape_layer == args.layer:
            first = max(0, (rect[0] - wire // 2 - wide - start) // period)
            last = min(len(centres) - 1, (rect[2] + wire // 2 + wide - start) // period + 1)
            for index in range(first, last + 1):
                centre = centres[index]
                gap = max(rect[0] - (centre + wire // 2), (centre - wire // 2) - rect[2])
                if gap < metal.spacing(max(width, wire)):
                    faults.append(f"{net} {rect} is {gap} dbu from a wire on reserved track x = {centre}")
                near = near or gap < wide
        nearby = {}
        for bx in range((rect[0] - wide) // bin_size, (rect[2] + wide) // bin_size + 1):
            for by in range((rect[1] - wide) // bin_size, (rect[3] + wide) // bin_size + 1):
                for name, box in bins.get((shape_layer, bx, by), []):
                    nearby[name] = box
        for name, box in nearby.items():
            gap = distance(rect, box)
            near = near or gap < wide
            if net == nets_of_pins[name]:
                continue
            need = metal.spacing(max(width, metal.width))
            if overlaps(rect, box):
                faults.append(f"{net} {rect} lies in the cut-out of pin {name}")
            elif distance(rect, pin_rects[name]) < need:
                faults.append(f"{net} {rect} is {distance(rect, pin_rects[name]):.0f} dbu from pin {name}")
            elif gap < need:
                edge_neighbours.add((name, net))
        if near:
            widest[shape_layer] = max(widest.get(shape_layer, 0), width)
            if width > metal.width:
                faults.append(f"{net} {rect} is {width} dbu wide, within {wide} dbu of an opening")

    sizes = master_sizes(args.lef_views, dbu)
    depth = max([box[2] - box[0] for boxes in cutouts.values() for _, box, _ in boxes]
                + [box[3] - box[1] for boxes in cutouts.values() for _, box, _ in boxes] + [0])
    for inst, master, _, origin, orient in design.components:
        if master not in sizes:
            print(f"abstract_tracks: no LEF size for {master} ({inst})")
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (origin[0], origin[1], origin[0] + width, origin[1] + height)
        if min(box[0] - outline[0], box[1] - outline[1], outline[2] - box[2], outline[3] - box[3]) < 2 * depth:
            for pin_layer, boxes in cutouts.items():
                need = tech.layers[pin_layer].spacing(outline[3])
                for name, cut, _ in boxes:
                    if distance(box, cut) < need:
                        faults.append(f"{inst} ({master}) {box} is {distance(box, cut):.0f} dbu from the cut-out "
                                      f"of pin {name}")
    if faults:
        print(f"abstract_tracks: {len(faults)} shapes of {args.def_file} break a rule at an opening of the abstract")
        for fault in faults[:10]:
            print(f"  {fault}")
        return 1

    for group in groups:
        if group[0] in cutouts:
            holes = [box for _, box, _ in cutouts[group[0]]]
            group[2] = [piece for rect in group[2] for piece in subtract(rect, holes)]
    for name, pin_layer, rect in pins:
        for obs_layer, _, rects in groups:
            if obs_layer == pin_layer and any(o[0] < rect[2] and rect[0] < o[2] and o[1] < rect[3] and rect[1] < o[3]
                                              for o in rects):
                print(f"abstract_tracks: pin {name} is still under its {pin_layer} obstruction")
                return 1

    indent = found.group(1)
    result = lef[:found.start()] + write_obstructions(groups, dbu, indent) + lef[found.end():]
    cut_count = sum(len(boxes) for boxes in cutouts.values())
    header = (f"# Written by flow/abstract_tracks.py: {len(centres)} reserved {args.layer} tracks open, "
              f"every {args.every} from x = {start / dbu:.3f} um; {cut_count} pins cut out\n")
    Path(args.output).write_text(header + result)
    print(f"abstract_tracks: {args.output}: {len(centres)} reserved {args.layer} tracks open, {len(strips)} strips")
    for pin_layer, boxes in sorted(cutouts.items()):
        print(f"abstract_tracks: {len(boxes)} {pin_layer} pins cut out with {boxes[0][2] / dbu:.3f} um clearance")
    print(f"abstract_tracks: {len({name for name, _ in edge_neighbours})} pins have metal of another net at the edge "
          f"of their cut-out, one spacing from the pin and under the obstruction")
    for shape_layer in sorted(opened):
        print(f"abstract_tracks: widest {shape_layer} metal of the routed DEF near an opening "
              f"{widest.get(shape_layer, 0) / dbu:.3f} um, design-rule width {tech.layers[shape_layer].width / dbu:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
