#!/usr/bin/env python3
# ==========================================================================
# check_parent_route.py : parent route over the block's abstract
# ==========================================================================
"""Check a parent routed over the block's LEF abstract.

The parent holds one instance of the block. Each net named BUS_PREFIX<N>
runs on its own reserved track of the block, from a pin beyond the north
edge to one beyond the south edge; every other net joins one of the
block's signal pins to a parent pin. The check fails on any net that is
not routed, is open, touches the router's DRC report or comes closer to
an obstruction of the abstract than the technology LEF's spacing table
allows, on a bus net that leaves its track, jogs or changes layer over the
block, and on a pin net that does not reach its pin. `spoil` writes the
bad abstracts that the check must fail on.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# --------------------------------------------------------------------------
# Technology LEF
# --------------------------------------------------------------------------
class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.direction = None
        self.width = 0
        self.spacing_simple = 0
        self.table = []

    def spacing(self, width):
        """Spacing in dbu beside metal of this width (the wider of the two)."""
        value = self.table[0][1] if self.table else 0
        for row_width, row_spacing in self.table:
            if width >= row_width:
                value = row_spacing
        return max(value, self.spacing_simple)


class Tech:
    def __init__(self):
        self.dbu = 1000
        self.layers = {}
        self.order = []
        self.vias = {}
        self.min_spacing_obs = False

    def to_dbu(self, value):
        return round(float(value) * self.dbu)


def lef_statements(text):
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    return text


def read_tech(paths):
    tech = Tech()
    for path in paths:
        text = lef_statements(Path(path).read_text())
        units = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)\s*;", text)
        if units:
            tech.dbu = int(units.group(1))
        if re.search(r"\bUSEMINSPACING\s+OBS\s+ON\s*;", text):
            tech.min_spacing_obs = True
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
            layer = Layer(name, kind.group(1) if kind else "")
            tech.layers[name] = layer
            tech.order.append(name)
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "DIRECTION":
                    layer.direction = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer.width = tech.to_dbu(words[1])
                elif words[0] == "SPACING" and len(words) == 2:
                    layer.spacing_simple = max(layer.spacing_simple, tech.to_dbu(words[1]))
                elif words[0] == "SPACINGTABLE" and "PARALLELRUNLENGTH" in words:
                    rows = " ".join(words).split("WIDTH")[1:]
                    for row in rows:
                        values = row.split()
                        # The first column holds at any run length, the longer
                        # ones never ask less, so it is the bound used here
                        layer.table.append((tech.to_dbu(values[0]), tech.to_dbu(values[1])))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            shapes = defaultdict(list)
            current = None
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT" and current:
                    shapes[current].append(tuple(tech.to_dbu(value) for value in words[1:5]))
            tech.vias[name] = dict(shapes)
    if not tech.layers:
        raise ValueError("no layers in the technology LEF")
    return tech


def spacing_to(tech, layer, width_a, width_b):
    return tech.layers[layer].spacing(max(width_a, width_b))


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------
def width_of(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def transform(rect, origin, orient, size):
    """A master's rectangle placed at origin with DEF orientation."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------
def read_abstract(path, tech, macro=None):
    """Size, pins and obstructions of one macro, in dbu."""
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    found = re.search(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    if macro:
        found = re.search(r"^\s*MACRO\s+(" + re.escape(macro) + r")\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no macro {macro or ''}")
    name, body = found.groups()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    result = {"name": name, "size": (tech.to_dbu(size.group(1)), tech.to_dbu(size.group(2))),
              "pins": {}, "obs": []}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\S+)\s*;", pin_body)
        shapes = []
        current = None
        for statement in pin_body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                current = words[words.index("LAYER") + 1]
            elif words and words[0] == "RECT":
                shapes.append((current, tuple(tech.to_dbu(value) for value in words[1:5])))
        result["pins"][pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        current = None
        rule_width = -1
        for statement in obs.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                current = words[1]
                rule_width = -1
                if "DESIGNRULEWIDTH" in words:
                    rule_width = tech.to_dbu(words[words.index("DESIGNRULEWIDTH") + 1])
            elif words[0] == "RECT":
                result["obs"].append((current, tuple(tech.to_dbu(value) for value in words[1:5]), rule_width))
            else:
                raise ValueError(f"{path}: OBS statement {' '.join(words[:3])} is not handled")
    return result


def obstruction_width(tech, layer, rect, rule_width):
    """The width at which the router reads an obstruction."""
    if rule_width >= 0:
        return rule_width
    if tech.min_spacing_obs:
        return tech.layers[layer].width
    return width_of(rect)


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.tracks = []
        self.vias = {}
        self.rules = {}
        self.components = []
        self.pins = {}
        self.nets = {}
        self.special = []


def section(text, name):
    found = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name + r"\b", text, re.M | re.S)
    return found.group(1) if found else None


def def_via_shapes(words, scale):
    """Layer rectangles of a DEF via given by a via rule."""
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                     "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
            if count is None:
                raise ValueError(f"via option {key} is not handled")
            values[key] = words[index + 2:index + 2 + count]
            index += 2 + count
        else:
            raise ValueError(f"via word {words[index]} is not handled")
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ("1", "1")))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ("0", "0")))
    offsets = [int(value) for value in values.get("OFFSET", ("0", "0", "0", "0"))]
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = values["LAYERS"]
    shapes = {
        bottom: [(-array_x // 2 - bottom_x + offsets[0], -array_y // 2 - bottom_y + offsets[1],
                  array_x // 2 + bottom_x + offsets[0], array_y // 2 + bottom_y + offsets[1])],
        top: [(-array_x // 2 - top_x + offsets[2], -array_y // 2 - top_y + offsets[3],
               array_x // 2 + top_x + offsets[2], array_y // 2 + top_y + offsets[3])],
        cut: [],
    }
    for row in range(rows):
        for column in range(columns):
            x0 = -array_x // 2 + column * (cut_x + space_x)
            y0 = -array_y // 2 + row * (cut_y + space_y)
            shapes[cut].append((x0, y0, x0 + cut_x, y0 + cut_y))
    return {layer: [(r[0] + origin_x, r[1] + origin_y, r[2] + origin_x, r[3] + origin_y) for r in rects]
            for layer, rects in shapes.items()}


def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def read_point(words, index, previous):
    """(x, y, extension or None) of '( x y [ext] )' at index, and the next index."""
    if words[index] != "(":
        raise ValueError(f"point expected at {' '.join(words[index:index + 4])}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError(f"point {' '.join(values)} is not handled")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def segment_rect(start, end, width):
    half = width // 2
    x0, y0, extension0 = start
    x1, y1, extension1 = end
    extension0 = half if extension0 is None else extension0
    extension1 = half if extension1 is None else extension1
    if y0 == y1:
        if x0 > x1:
            x0, x1, extension0, extension1 = x1, x0, extension1, extension0
        return (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, extension0, extension1 = y1, y0, extension1, extension0
        return (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
    raise ValueError(f"diagonal wire ({x0} {y0}) ({x1} {y1})")


def read_paths(words, index, tech, design, widths, special, sink):
    """Shapes of the wiring that starts at words[index]; returns the next index.

    sink(kind, layer, rect, via) gets each shape: kind is 'wire', 'patch' or
    'via', with a via index that groups the shapes of one via."""
    while index < len(words):
        layer = words[index]
        if layer not in tech.layers:
            raise ValueError(f"layer {layer} is not in the technology LEF")
        index += 1
        width = widths.get(layer, tech.layers[layer].width)
        if special:
            width = int(words[index])
            index += 1
        previous = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif word == "(":
                point, index = read_point(words, index, previous or (0, 0))
                if previous is not None and width > 0:
                    sink("wire", layer, segment_rect(previous, point, width), None)
                previous = point
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                sink("patch", layer, (previous[0] + values[0], previous[1] + values[1],
                                      previous[0] + values[2], previous[1] + values[3]), None)
                index += 7
            elif word == "VIRTUAL":
                point, index = read_point(words, index + 1, previous)
                previous = point
            elif word == "MASK":
                index += 2
            elif word == "TAPER":
                width = tech.layers[layer].width
                index += 1
            elif word == "TAPERRULE":
                width = design.rules[words[index + 1]].get(layer, tech.layers[layer].width)
                index += 2
            elif word in design.vias or word in tech.vias:
                shapes = design.vias.get(word) or tech.vias[word]
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    if words[index] != "N":
                        raise ValueError(f"via {word} in orientation {words[index]} is not handled")
                    index += 1
                via = sink("via-start", None, None, word)
                for via_layer, rects in shapes.items():
                    for rect in rects:
                        sink("via", via_layer, (rect[0] + previous[0], rect[1] + previous[1],
                                                rect[2] + previous[0], rect[3] + previous[1]), via)
            elif word == "NEW":
                index += 1
                break
            elif word == "+":
                return index
            else:
                raise ValueError(f"routing word {word} is not handled")
        else:
            return index
    return index


def read_design(path, tech, keep_layers=None, keep_components=True):
    text = Path(path).read_text()
    design = Design()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no units or no die area")
    design.dbu = int(units.group(1))
    if design.dbu != tech.dbu:
        raise ValueError(f"{path}: {design.dbu} dbu against the LEF's {tech.dbu}")
    design.die = tuple(int(value) for value in die.groups())
    for axis, start, count, step, layer in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        design.tracks.append((axis, int(start), int(count), int(step), layer))

    vias = section(text, "VIAS") or ""
    for statement in vias.split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            design.vias[name] = def_via_shapes(words[2:], 1)
        else:
            shapes = defaultdict(list)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                shapes[layer].append((int(x0), int(y0), int(x1), int(y1)))
            if not shapes:
                raise ValueError(f"{path}: via {name} is not handled")
            design.vias[name] = dict(shapes)

    rules = section(text, "NONDEFAULTRULES") or ""
    for statement in rules.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        widths = {}
        for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement):
            widths[layer] = int(width)
        design.rules[words[1]] = widths

    components = section(text, "COMPONENTS")
    if components and keep_components:
        for name, master, status, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                components):
            design.components.append((name, master, status, (int(x), int(y)), orient))

    pins = section(text, "PINS")
    if pins is None:
        raise ValueError(f"{path}: no PINS section")
    for statement in pins.split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if place:
                if place.group(4) != "N":
                    raise ValueError(f"{path}: pin {name} in orientation {place.group(4)} is not handled")
                dx, dy = int(place.group(2)), int(place.group(3))
                shapes.append((layer, (int(x0) + dx, int(y0) + dy, int(x1) + dx, int(y1) + dy)))
        design.pins[name] = {"net": net, "use": use, "shapes": shapes, "placed": bool(place)}

    nets = section(text, "NETS")
    if nets is None:
        raise ValueError(f"{path}: no NETS section")
    for statement in nets.split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        net = {"name": words[1], "connections": [], "shapes": [], "vias": []}
        design.nets[words[1]] = net
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            net["connections"].append(tuple(words[index + 1:end]))
            index = end + 1
        widths = {}
        if "NONDEFAULTRULE" in words:
            widths = design.rules[words[words.index("NONDEFAULTRULE") + 1]]
        via_count = [0]

        def sink(kind, layer, rect, via, net=net, via_count=via_count):
            if kind == "via-start":
                via_count[0] += 1
                net["vias"].append(via)
                return len(net["vias"]) - 1
            if keep_layers is None or layer in keep_layers:
                net["shapes"].append((kind, layer, rect, via))
            return None

        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_paths(words, index + 2, tech, design, widths, False, sink)
            elif words[index] == "+":
                index += 2
            else:
                index += 1

    special = section(text, "SPECIALNETS") or ""
    for statement in special.split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]

        def special_sink(kind, layer, rect, via, name=name):
            if kind == "via-start":
                return None
            if keep_layers is None or layer in keep_layers:
                design.special.append((layer, rect, name))
            return None

        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                start = index + 2 if words[index + 1] != "SHIELD" else index + 3
                index = read_paths(words, start, tech, design, {}, True, special_sink)
            elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
                raise ValueError(f"{path}: special net {name} has a {words[index + 1]}, not handled")
            else:
                index += 1
    return design


def block_metal(design, layers):
    """(layer, rect, net) of every wire, via and supply shape on the layers."""
    shapes = []
    for net in design.nets.values():
        for kind, layer, rect, via in net["shapes"]:
            if layer in layers:
                shapes.append((layer, rect, net["name"]))
    for layer, rect, name in design.special:
        if layer in layers:
            shapes.append((layer, rect, name))
    return shapes


# --------------------------------------------------------------------------
# Router's DRC report
# --------------------------------------------------------------------------
def read_drc_report(path):
    """Violations of a report: (rule, nets, instances, layer, box in dbu)."""
    text = Path(path).read_text()
    violations = []
    blocks = re.split(r"(?m)^violation type:", text)
    if blocks[0].strip():
        raise ValueError(f"{path}: unparsed lines before the first violation: {blocks[0].strip()[:80]}")
    for block in blocks[1:]:
        lines = [line.strip() for line in block.strip().splitlines() if line.strip()]
        rule = lines[0] if lines else ""
        nets, insts, layer, box = [], [], None, None
        for line in lines[1:]:
            if line.startswith("srcs:"):
                for source in line.split()[1:]:
                    kind, _, name = source.partition(":")
                    if kind == "net" and name:
                        nets.append(name)
                    elif kind in ("inst", "bterm", "iterm", "obs", "obstruction", "blockage", "pin", "net"):
                        insts.append(name)
                    else:
                        raise ValueError(f"{path}: source {source} not parsed")
            elif line.startswith("bbox"):
                found = re.match(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)", line)
                if not found:
                    raise ValueError(f"{path}: bbox line {line} not parsed")
                box = tuple(round(float(value) * 1000) for value in found.groups()[:4])
                layer = found.group(5)
            elif line.startswith("comment:"):
                continue
            else:
                raise ValueError(f"{path}: unparsed line {line[:80]}")
        if not rule or box is None:
            raise ValueError(f"{path}: violation {rule!r} without a box")
        violations.append((rule, nets, insts, layer, box))
    return violations


def reserved_tracks(path, layer, every):
    """Centres in dbu of the reserved tracks of the block's DEF."""
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
            if found and found.group(4) == layer:
                start, count, step = (int(value) for value in found.groups()[:3])
                return [start + index * step for index in range(0, count, every)]
            if line.startswith(("COMPONENTS", "NETS")):
                break
    raise ValueError(f"{path}: no {layer} X tracks")


# --------------------------------------------------------------------------
# Connectivity of one net
# --------------------------------------------------------------------------
def groups_of(shapes):
    """Union of the net's shapes that touch on one layer or share a via."""
    parent = list(range(len(shapes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_via = {}
    for index, (kind, layer, rect, via) in enumerate(shapes):
        if via is not None:
            if via in by_via:
                parent[find(index)] = find(by_via[via])
            else:
                by_via[via] = index
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if shapes[first][1] == shapes[second][1] and touches(shapes[first][2], shapes[second][2]):
                parent[find(first)] = find(second)
    return [find(index) for index in range(len(shapes))]


def wire_length(shapes):
    total = 0
    for kind, layer, rect, via in shapes:
        if kind == "wire":
            total += max(rect[2] - rect[0], rect[3] - rect[1]) - width_of(rect)
    return total


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------
def check(args):
    tech = read_tech([args.tech])
    abstract = read_abstract(args.abstract, tech)
    design = read_design(args.def_file, tech)
    centres = reserved_tracks(args.block_def, args.layer, args.every)
    violations = []
    for report in args.drc:
        violations += [(report, *violation) for violation in read_drc_report(report)]
    iterations = {}
    for report in args.iteration_reports:
        found = re.search(r"-(\d+)\.rpt$", report)
        if not found:
            raise ValueError(f"{report}: no iteration number in the name")
        for _, nets, _, _, _ in read_drc_report(report):
            for net in nets:
                iterations[net] = max(iterations.get(net, 0), int(found.group(1)))

    blocks = [component for component in design.components if component[1] == abstract["name"]]
    if len(blocks) != 1:
        raise ValueError(f"{args.def_file}: {len(blocks)} instances of {abstract['name']}")
    inst, _, _, origin, orient = blocks[0]
    size = abstract["size"]
    outline = transform((0, 0, size[0], size[1]), origin, orient, size)
    obstructions = defaultdict(list)
    for layer, rect, rule_width in abstract["obs"]:
        if layer in tech.layers and tech.layers[layer].kind == "ROUTING":
            box = transform(rect, origin, orient, size)
            obstructions[layer].append((box, obstruction_width(tech, layer, rect, rule_width)))
    bin_size = 2000
    obstruction_bins = defaultdict(list)
    for layer, boxes in obstructions.items():
        for index, (box, _) in enumerate(boxes):
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    obstruction_bins[(layer, bx, by)].append(index)

    faults = defaultdict(list)
    expected = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            expected[name] = ("pin", [(layer, transform(rect, origin, orient, size)) for layer, rect in pin["shapes"]])
    half = tech.layers[args.layer].width // 2
    for index, centre in enumerate(centres):
        x = transform((centre, 0, centre, 0), origin, orient, size)[0]
        expected[f"{args.bus_prefix}{index}"] = ("bus", x)

    terminals = defaultdict(list)
    for name, pin in design.pins.items():
        for layer, rect in pin["shapes"]:
            terminals[pin["net"]].append((f"PIN {name}", layer, rect))
    stats = {}
    for name, (kind, detail) in sorted(expected.items()):
        net = design.nets.get(name)
        if net is None:
            faults[name].append("not in the parent")
            continue
        shapes = net["shapes"]
        if not shapes:
            faults[name].append("not routed")
            continue
        ends = list(terminals[name])
        if kind == "pin":
            if (inst, name) not in net["connections"]:
                faults[name].append(f"not connected to {inst}/{name}")
            ends += [(f"{inst}/{name}", layer, rect) for layer, rect in detail]
        if len(ends) < 2:
            faults[name].append(f"{len(ends)} terminals")
        group = groups_of(shapes)
        reached = []
        for label, layer, rect in ends:
            touched = {group[index] for index, shape in enumerate(shapes)
                       if shape[1] == layer and touches(shape[2], rect)}
            if not touched:
                faults[name].append(f"does not reach {label}")
            reached.append(touched)
        if all(reached) and not set.intersection(*reached):
            faults[name].append("open between its terminals")
        if len(set(group)) > 1:
            faults[name].append(f"open: {len(set(group))} pieces of wire")

        # Against the obstructions, as the router reads them
        for _, layer, rect, _ in shapes:
            if layer not in obstructions:
                continue
            seen = set()
            for bx in range(rect[0] // bin_size - 1, rect[2] // bin_size + 2):
                for by in range(rect[1] // bin_size - 1, rect[3] // bin_size + 2):
                    seen.update(obstruction_bins.get((layer, bx, by), ()))
            for index in seen:
                box, rule_width = obstructions[layer][index]
                need = tech.layers[layer].spacing(max(rule_width, width_of(rect)))
                gap = distance(rect, box)
                if overlaps(rect, box):
                    faults[name].append(f"short to the {layer} obstruction at {rect}")
                elif gap < need:
                    faults[name].append(f"{gap:.0f} dbu from the {layer} obstruction at {rect}, {need} needed")

        # A bus net on its own track over the whole block
        if kind == "bus":
            over = [shape for shape in shapes if shape[2][1] < outline[3] and shape[2][3] > outline[1]
                    and shape[2][0] < outline[2] and shape[2][2] > outline[0]]
            for _, layer, rect, via in over:
                if layer != args.layer or rect[0] != detail - half or rect[2] != detail + half or via is not None:
                    faults[name].append(f"leaves track x = {detail} over the block: {layer} {rect}")
                    break
            spans = sorted((rect[1], rect[3]) for _, layer, rect, _ in over if layer == args.layer)
            covered = outline[1]
            for low, high in spans:
                if low <= covered:
                    covered = max(covered, high)
            if covered < outline[3]:
                faults[name].append(f"track x = {detail} is not covered over the block from y = {covered}")

        points = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for _, _, rect in ends]
        straight = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        stats[name] = {"kind": kind, "length": wire_length(shapes), "straight": straight, "vias": len(net["vias"]),
                       "last_iteration": iterations.get(name, 0)}

    # A pin under its own layer's obstruction cannot be reached legally, so
    # a violation that it shares with a neighbour is charged to it alone
    notes = []
    covered = {}
    for name, (kind, detail) in expected.items():
        if kind != "pin":
            continue
        for layer, rect in detail:
            if any(overlaps(rect, box) for box, _ in obstructions.get(layer, ())):
                covered[name] = rect
                faults[name].insert(0, f"pin covered by the {layer} obstruction at {rect}")
                break
    # A violation between a bus net on its own track and one that left its
    # track or met an obstruction is the second one's fault alone
    unassigned = []
    for report, rule, nets, insts, layer, box in violations:
        named = [net for net in nets if net in expected]
        if any(net in covered for net in named):
            culprits = [net for net in named if net in covered]
            for net in culprits:
                faults[net].append(f"{rule} on {layer} at {box} ({Path(report).name})")
            for net in set(named) - set(culprits):
                notes.append(f"{net} meets {' '.join(culprits)}: {rule} on {layer} at {box} ({Path(report).name})")
            continue
        astray = [net for net in named if expected[net][0] == "bus" and faults.get(net)]
        blamed = astray if len(named) > 1 and astray else named
        for net in blamed:
            faults[net].append(f"{rule} on {layer} at {box} ({Path(report).name})")
        for net in set(named) - set(blamed):
            notes.append(f"{net} meets {' '.join(blamed)}: {rule} on {layer} at {box} ({Path(report).name})")
        if not named:
            unassigned.append(f"{rule} on {layer} at {box} ({Path(report).name}): {' '.join(nets + insts)}")
    extra = sorted(set(design.nets) - set(expected))
    return expected, faults, unassigned, extra, stats, notes


def main_check(args):
    try:
        expected, faults, unassigned, extra, stats, notes = check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_parent_route: cannot be checked: {error}")
        return 1

    buses = [name for name, (kind, _) in expected.items() if kind == "bus"]
    pins = [name for name, (kind, _) in expected.items() if kind == "pin"]
    length = sum(stat["length"] for stat in stats.values()) / 1000
    print(f"check_parent_route: {args.def_file}: {len(pins)} pin nets, {len(buses)} bus nets, "
          f"{length:.1f} um of wire")
    hardest = sorted((stat["last_iteration"], stat["length"] - stat["straight"], name)
                     for name, stat in stats.items() if stat["kind"] == "pin")[-args.hardest:]
    for last, detour, name in reversed(hardest):
        print(f"  hard to reach: {name}, last in a violation at iteration {last}, "
              f"{detour / 1000:.3f} um over the straight distance, {stats[name]['vias']} vias")
    if args.stats:
        Path(args.stats).write_text(json.dumps(stats, indent=1, sort_keys=True) + "\n")

    failed = sorted(name for name, found in faults.items() if found)
    for name in failed[:args.show]:
        print(f"  FAIL {name}: {'; '.join(faults[name][:3])}")
    for line in notes[:args.show]:
        print(f"  note: {line}")
    for line in unassigned[:args.show]:
        print(f"  FAIL violation of no net checked: {line}")
    for name in extra[:args.show]:
        print(f"  FAIL net {name} is neither a pin nor a bus net")
    total = len(failed) + len(unassigned) + len(extra)
    if args.expect:
        if failed == [args.expect] and not unassigned and not extra:
            print(f"check_parent_route: fails on {args.expect} alone, as it must")
            return 0
        print(f"check_parent_route: must fail on {args.expect} alone, failed on {len(failed)} nets "
              f"({' '.join(failed[:5])}) and {len(unassigned) + len(extra)} other faults")
        return 1
    if total:
        print(f"check_parent_route: FAIL, {len(failed)} nets fail, {len(unassigned)} violations of no checked net, "
              f"{len(extra)} nets not expected")
        return 1
    print("check_parent_route: pass, every net routed and connected, no router violation, no short or spacing "
          "fault at an obstruction, every bus net on its own track over the block")
    return 0


# --------------------------------------------------------------------------
# Bad abstracts
# --------------------------------------------------------------------------
def main_spoil(args):
    """A copy of the abstract with one reserved track or one pin covered."""
    try:
        tech = read_tech([args.tech])
        text = Path(args.abstract).read_text()
        abstract = read_abstract(args.abstract, tech)
        if args.track is not None:
            centre = reserved_tracks(args.block_def, args.layer, args.every)[args.track]
            keep = tech.layers[args.layer].width // 2 + tech.layers[args.layer].spacing(0)
            layer, rect = args.layer, (centre - keep, 0, centre + keep, abstract["size"][1])
        else:
            layer, pin_rect = abstract["pins"][args.pin]["shapes"][0]
            rect = grow(pin_rect, tech.layers[layer].spacing(0))
            rect = (max(rect[0], 0), max(rect[1], 0), min(rect[2], abstract["size"][0]), min(rect[3], abstract["size"][1]))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_parent_route: cannot spoil {args.abstract}: {error}")
        return 1
    obs = re.search(r"^\s*OBS\b", text, re.M)
    found = obs and re.compile(r"^(\s*)LAYER\s+" + re.escape(layer) + r"\b[^;]*;\s*\n", re.M).search(text, obs.end())
    if not found:
        print(f"check_parent_route: {args.abstract} has no {layer} obstruction")
        return 1
    values = " ".join(f"{value / tech.dbu:.3f}" for value in rect)
    line = f"{found.group(1)} RECT  {values} ;\n"
    Path(args.output).write_text(text[:found.end()] + line + text[found.end():])
    what = f"track {args.track}" if args.track is not None else f"pin {args.pin}"
    print(f"check_parent_route: {args.output}: {what} covered on {layer} by ({values})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="check a routed parent")
    checking.add_argument("def_file")
    checking.add_argument("--abstract", required=True)
    checking.add_argument("--tech", required=True)
    checking.add_argument("--block-def", required=True, help="the block's routed DEF, for its track grid")
    checking.add_argument("--drc", nargs="+", required=True, help="the router's DRC reports")
    checking.add_argument("--iteration-reports", nargs="*", default=[], help="DRC reports by iteration, NAME-N.rpt")
    checking.add_argument("--layer", default="M7")
    checking.add_argument("--every", type=int, default=3)
    checking.add_argument("--bus-prefix", default="video_")
    checking.add_argument("--expect", help="pass only if the check fails on this net alone")
    checking.add_argument("--stats", help="JSON file of wire length, vias and iterations by net")
    checking.add_argument("--hardest", type=int, default=5)
    checking.add_argument("--show", type=int, default=20)
    spoiling = commands.add_parser("spoil", help="cover one reserved track or one pin of an abstract")
    spoiling.add_argument("abstract")
    spoiling.add_argument("--tech", required=True)
    spoiling.add_argument("--block-def", help="the block's routed DEF, for its track grid")
    spoiling.add_argument("--layer", default="M7")
    spoiling.add_argument("--every", type=int, default=3)
    which = spoiling.add_mutually_exclusive_group(required=True)
    which.add_argument("--track", type=int)
    which.add_argument("--pin")
    spoiling.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    return main_check(args) if args.command == "check" else main_spoil(args)


if __name__ == "__main__":
    sys.exit(main())
