#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed design against the floorplan and scan rules
# ==========================================================================
"""Hold a floorplan or placed DEF of ogee_wpe to its floorplan and scan rules.

Usage: scripts/check_floorplan.py DEF [--stage floorplan|place] [--lef LEF..]

Exits 1 on any failed rule, and also when the DEF or a LEF can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENT_R0 = "N"
ORIENT_MY = "FN"
GRID = 0.001
TOLERANCE = 0.0015
RESET_SYNCS = ("u_core_reset.", "u_ahb_reset.")
SPARE = re.compile(r"^\\?spare_\d+_")
CLOCK_PORTS = ("clk_core", "clk_ahb")


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, rule, detail=""):
        if ok:
            self.passed += 1
            print(f"pass  {rule}")
        else:
            self.items.append(rule)
            print(f"FAIL  {rule}" + (f": {detail}" if detail else ""))
        return ok


def fail(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    sections = {}
    section = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        match = re.fullmatch(r"#([NSEW])", line)
        if match:
            section = match.group(1)
            sections[section] = []
        elif line and not line.startswith("#"):
            if section is None:
                fail(f"pattern {line} before any edge in {path}")
            sections[section].append(re.compile(line))
    return sections


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "pins": {}, "class": None}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(w.rstrip(";") for w in words[1:]).strip()
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "tracks": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS")
    units = float(match.group(1))
    design["units"] = units
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in match.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((layer, axis), (int(start) / units, int(count), int(step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            source = re.search(r"\+\s+SOURCE\s+(\S+)", rest)
            design["components"][name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "orient": place.group(4) if place else None,
                "source": source.group(1) if source else None,
            }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            name = match.group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            design["pins"][name] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rect:
                continue
            box = tuple(int(v) / units for v in rect.groups())
            layer = re.search(r"LAYER (\S+)", statement)
            design["blockages"].append({
                "kind": "routing" if layer else "placement",
                "layer": layer.group(1) if layer else None,
                "soft": "SOFT" in statement,
                "except_pg": "EXCEPTPGNET" in statement,
                "box": box,
            })

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for statement in re.split(r";\s*\n", section.group(1)):
            match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            body = rest.split("+ ROUTED")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
            design["nets"][name] = {"pins": pins, "layers": layers}

    # Supply wires only: a via is written as one point and a via name
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    wire = r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+(?:\+\s+SHAPE\s+(?!DRCFILL)\S+\s+)?\(\s*-?\d+\s+-?\d+\s*(?:-?\d+\s*)?\)\s+\("
    design["special_layers"] = set(re.findall(wire, section.group(1))) if section else set()
    return design


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def near(a, b):
    return abs(a - b) <= TOLERANCE


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check_outline(design, masters, settings, failures, stage):
    die = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = float(settings["CORE_ASPECT"])
    failures.check(abs(width / height - aspect) < 0.02, "outline aspect ratio",
                   f"{width:.2f} x {height:.2f} um is {width / height:.3f}, not {aspect}")
    rows = design["rows"]
    failures.check(bool(rows) and min(r[0] for r in rows) >= core[0] - TOLERANCE
                   and max(r[2] for r in rows) <= core[2] + TOLERANCE
                   and min(r[1] for r in rows) >= core[1] - TOLERANCE, "rows inside the core")

    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF for {component['master']}")
        if master["class"] and ("SPACER" in master["class"] or master["class"] == "CORE ANTENNACELL"):
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100 * area / (width * height)
    target = float(settings["CORE_UTILIZATION"])
    if stage == "floorplan":
        failures.check(abs(utilization - target) <= 1.0, "utilization at the floorplan",
                       f"{utilization:.2f} % against {target} %")
    else:
        failures.check(target - 1.0 <= utilization <= 70.0, "utilization after placement",
                       f"{utilization:.2f} %")
    print(f"      core {width:.3f} x {height:.3f} um, utilization {utilization:.2f} %")
    return core


def check_macros(design, masters, settings, core, failures):
    channel = float(settings["PIN_CHANNEL"])
    band = float(settings["BAND_HEIGHT"])
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"] and masters[c["master"]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(c, masters) for name, c in macros.items()}

    def role(name, component):
        master = component["master"]
        if master == "fakeram_256x64":
            return "luma"
        if master == "fakeram7_64x256":
            return "current"
        if master == "fakeram7_64x28":
            return "vectors"
        if master == "fakeram_256x128":
            return "region" if name.startswith("u_moment_store.") else "chroma"
        return "other"

    roles = defaultdict(list)
    for name, component in macros.items():
        roles[role(name, component)].append(name)
    expected = {"luma": 8, "chroma": 4, "region": 6, "current": 2, "vectors": 2}
    for key, count in expected.items():
        failures.check(len(roles[key]) == count, f"{key} macros", f"{len(roles[key])} found, {count} expected")
    failures.check(not roles["other"], "no unknown macros", " ".join(roles["other"]))

    for name, component in macros.items():
        box = boxes[name]
        failures.check(component["orient"] in (ORIENT_R0, ORIENT_MY), f"{name} orientation R0 or MY",
                       component["orient"])
        failures.check(on_grid(component["x"]) and on_grid(component["y"]), f"{name} on the manufacturing grid")
        failures.check(component["status"] in ("FIXED", "FIRM"), f"{name} fixed", component["status"])
        inside = (box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE
                  and box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE)
        failures.check(inside, f"{name} inside the core")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
               if overlap(boxes[a][0], boxes[a][2], boxes[b][0], boxes[b][2]) > TOLERANCE
               and overlap(boxes[a][1], boxes[a][3], boxes[b][1], boxes[b][3]) > TOLERANCE]
    failures.check(not clashes, "macros do not overlap", str(clashes[:3]))

    # ---------------------------------------------------------------- walls
    def columns(group):
        found = defaultdict(list)
        for name in group:
            found[round(boxes[name][0], 3)].append(name)
        return [found[x] for x in sorted(found)]

    luma = columns(roles["luma"])
    if failures.check(len(luma) == 2 and all(len(c) == 4 for c in luma), "luma banks in two walls of four"):
        for column, orient in zip(luma, (ORIENT_MY, ORIENT_R0)):
            top = max(boxes[n][3] for n in column)
            bottom = min(boxes[n][1] for n in column)
            failures.check(near(top, core[3]), f"luma wall at x {boxes[column[0]][0]:.2f} flush north")
            failures.check(near(top - bottom, band), f"luma wall at x {boxes[column[0]][0]:.2f} {band} um tall",
                           f"{top - bottom:.2f}")
            failures.check(all(macros[n]["orient"] == orient for n in column),
                           f"luma wall at x {boxes[column[0]][0]:.2f} faces the spine")
        spine = (boxes[luma[0][0]][2], boxes[luma[1][0]][0])
        band_bottom = core[3] - band
        current = sorted(roles["current"], key=lambda n: boxes[n][0])
        if len(current) == 2:
            failures.check(all(spine[0] <= boxes[n][0] and boxes[n][2] <= spine[1] for n in current),
                           "current buffers in the spine")
            failures.check(all(near(boxes[n][1], band_bottom) for n in current),
                           "current buffers at the south end of the band")
            failures.check(macros[current[0]]["orient"] == ORIENT_MY and macros[current[1]]["orient"] == ORIENT_R0,
                           "current buffers face each other")
            failures.check(spine[1] - spine[0] >= 81 - TOLERANCE, "spine at least 81 um wide",
                           f"{spine[1] - spine[0]:.2f}")

    chroma = columns(roles["chroma"])
    if failures.check(len(chroma) == 2 and all(len(c) == 2 for c in chroma), "chroma banks in two walls of two"):
        failures.check(macros[chroma[0][0]]["orient"] == ORIENT_MY and macros[chroma[1][0]]["orient"] == ORIENT_R0,
                       "chroma walls face each other")
        failures.check(all(near(max(boxes[n][3] for n in c), core[3]) for c in chroma), "chroma walls flush north")
        if len(luma) == 2:
            failures.check(boxes[chroma[0][0]][0] >= boxes[luma[1][0]][2] - TOLERANCE, "chroma walls east of the spine")

    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    region = roles["region"]
    if region:
        failures.check(all(boxes[n][0] >= centre_x for n in region) and min(boxes[n][1] for n in region) <= centre_y,
                       "region store in the south-east")
        failures.check(any(near(boxes[n][1], core[1]) for n in region), "region store on the south edge")
        failures.check(any(near(boxes[n][2], core[2]) for n in region), "region store on the east edge")

    # ------------------------------------------------------- pin channels
    # The pin side of each macro must face at least a channel's width of free
    # room, and narrower gaps elsewhere must carry a soft blockage.
    soft = [b["box"] for b in design["blockages"] if b["kind"] == "placement" and b["soft"]]
    for name, box in boxes.items():
        pins_west = macros[name]["orient"] == ORIENT_R0
        for side in ("west", "east"):
            if side == "west":
                edge = box[0]
                others = [boxes[o][2] for o in boxes if o != name and boxes[o][2] <= edge + TOLERANCE
                          and overlap(boxes[o][1], boxes[o][3], box[1], box[3]) > TOLERANCE]
                room = edge - max(others + [core[0]])
            else:
                edge = box[2]
                others = [boxes[o][0] for o in boxes if o != name and boxes[o][0] >= edge - TOLERANCE
                          and overlap(boxes[o][1], boxes[o][3], box[1], box[3]) > TOLERANCE]
                room = min(others + [core[2]]) - edge
            if (side == "west") == pins_west:
                failures.check(room >= channel - TOLERANCE, f"{name} pin channel", f"{room:.2f} um on its {side}")
            elif TOLERANCE < room < channel - TOLERANCE:
                low = edge - room if side == "west" else edge
                spans = sorted((b[1], b[3]) for b in soft
                               if b[0] <= low + TOLERANCE and b[2] >= low + room - TOLERANCE)
                reach_y = box[1]
                for bottom, top in spans:
                    if bottom <= reach_y + TOLERANCE:
                        reach_y = max(reach_y, top)
                covered = reach_y >= box[3] - TOLERANCE
                failures.check(covered, f"{name} narrow {side} gap blocked", f"{room:.2f} um")
    return boxes


def check_units(design, masters, settings, boxes, core, failures):
    """Units that the plan places: west side, north spine, moments channel."""
    band = float(settings["BAND_HEIGHT"])
    channel = float(settings["PIN_CHANNEL"])
    luma = sorted((b for n, b in boxes.items() if design["components"][n]["master"] == "fakeram_256x64"),
                  key=lambda b: b[0])
    chroma = sorted((b for n, b in boxes.items() if design["components"][n]["master"] == "fakeram_256x128"
                     and not n.startswith("u_moment_store.")), key=lambda b: b[0])
    if len(luma) != 8 or len(chroma) != 4:
        failures.check(False, "unit areas", "macros missing")
        return
    spine = (luma[0][2], luma[-1][0])
    band_bottom = core[3] - band
    areas = {
        "AHB slave, crossings and job control on the west side":
            (("u_ahb_regs.", "u_cdc.", "u_job_ctrl."), (core[0], core[1], spine[0] + channel, band_bottom)),
        "fill and weighting lanes at the north end of the spine":
            (("u_fill.",), (spine[0], core[3] - band / 3, spine[1], core[3])),
        "moment lanes between the chroma walls":
            (("u_moments.g_lane",), (chroma[1][2], band_bottom, chroma[2][0], core[3])),
    }
    for rule, (prefixes, area) in areas.items():
        inside = 0
        total = 0
        for name, component in design["components"].items():
            plain = name.replace("\\", "")
            if not plain.startswith(prefixes) or component["x"] is None:
                continue
            width, height = masters[component["master"]]["size"]
            x = component["x"] + width / 2
            y = component["y"] + height / 2
            total += 1
            inside += area[0] <= x <= area[2] and area[1] <= y <= area[3]
        share = inside / total if total else 0
        failures.check(share >= 0.95, rule, f"{inside} of {total} cells inside")


def check_keepouts(design, masters, settings, boxes, failures, stage):
    halo = float(settings["MACRO_ROW_HALO"])
    intruders = []
    for name, component in design["components"].items():
        if component["x"] is None or name in boxes:
            continue
        width, height = masters[component["master"]]["size"]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for box in boxes.values():
            if (overlap(cell[0], cell[2], box[0] - halo, box[2] + halo) > TOLERANCE
                    and overlap(cell[1], cell[3], box[1] - halo, box[3] + halo) > TOLERANCE):
                intruders.append(name)
                break
    failures.check(not intruders, f"no cell within {halo} um of a macro", f"{len(intruders)}, such as {intruders[:3]}")

    # Spare islands also keep clear of each macro's pin edge
    clearance = float(settings["SPARE_PIN_CLEARANCE"])
    spares = [n for n in design["components"] if SPARE.match(n)]
    in_channels = []
    for name in spares:
        component = design["components"][name]
        if component["x"] is None:
            continue
        width, height = masters[component["master"]]["size"]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro, box in boxes.items():
            if design["components"][macro]["orient"] == ORIENT_MY:
                strip = (box[2], box[1] - halo, box[2] + clearance, box[3] + halo)
            else:
                strip = (box[0] - clearance, box[1] - halo, box[0], box[3] + halo)
            if (overlap(cell[0], cell[2], strip[0], strip[2]) > TOLERANCE
                    and overlap(cell[1], cell[3], strip[1], strip[3]) > TOLERANCE):
                in_channels.append(name)
                break
    if spares:
        failures.check(not in_channels, f"no spare cell within {clearance:g} um of a macro's pin edge",
                       f"{len(in_channels)} of {len(spares)}, such as {in_channels[:3]}")
    if stage == "place":
        unplaced = [n for n, c in design["components"].items() if c["x"] is None]
        failures.check(not unplaced, "every instance placed", f"{len(unplaced)}, such as {unplaced[:3]}")


def check_pins(design, settings, sections, failures):
    die = design["die"]
    edges = {"N": lambda p: near(p["y"], die[3]) or p["y"] > die[3] - 1,
             "S": lambda p: p["y"] < die[1] + 1,
             "E": lambda p: p["x"] > die[2] - 1,
             "W": lambda p: p["x"] < die[0] + 1}
    layers = {"N": settings["PIN_LAYER_VERTICAL"], "S": settings["PIN_LAYER_VERTICAL"],
              "E": settings["PIN_LAYER_HORIZONTAL"], "W": settings["PIN_LAYER_HORIZONTAL"]}
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    misplaced = []
    unlisted = []
    for name, pin in signal_pins.items():
        plain = name.replace("\\", "")
        section = next((s for s, patterns in sections.items() if any(p.fullmatch(plain) for p in patterns)), None)
        if section is None:
            unlisted.append(plain)
            continue
        if pin["x"] is None or not edges[section](pin) or pin["layer"] != layers[section]:
            misplaced.append(f"{plain} ({pin['layer']} {pin['x']} {pin['y']})")
    failures.check(not unlisted, "every port in the pin order", " ".join(unlisted[:5]))
    failures.check(not misplaced, "every port on its edge and layer", "; ".join(misplaced[:5]))

    supplies = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    supply_layer = settings["SUPPLY_PIN_LAYER"]
    failures.check(bool(supplies), "supply pins present")


def check_layers(design, settings, failures, limits):
    top = settings["MAX_ROUTING_LAYER"]
    failures.check(limits.get("top_layer") == top, "top signal layer agrees with the limits",
                   f"{limits.get('top_layer')} against {top}")
    failures.check(limits.get("top_supply_layer") == settings["SUPPLY_PIN_LAYER"],
                   "supply pin layer agrees with the limits")
    level = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d", layer) else 0
    high = sorted({l for n in design["nets"].values() for l in n["layers"] if level(l) > level(top)})
    failures.check(not high, f"no signal wire above {top}", " ".join(high))
    special = {l for l in design["special_layers"] if re.fullmatch(r"M\d", l)}
    allowed = {"M1", "M2", "M4", "M5", "M6", "M7", "M8", "M9"}
    failures.check(special and special <= allowed, "supply wires on M1, M2, M5 to M9 (M4 macro pins)",
                   " ".join(sorted(special - allowed)) or "none found")
    failures.check("M9" in special and "M8" in special, "supply mesh on M8 and M9")


def check_reservation(design, settings, failures):
    layer = settings["RESERVED_LAYER"]
    every = int(settings["RESERVED_EVERY"])
    die = design["die"]
    track = design["tracks"].get((layer, "X"))
    if not failures.check(track is not None, f"{layer} tracks present"):
        return
    start, count, step = track
    blocks = sorted(b["box"] for b in design["blockages"] if b["kind"] == "routing" and b["layer"] == layer)
    centres = {round((b[0] + b[2]) / 2, 3): b for b in blocks}
    missing = []
    for index in range(0, count, every):
        x = round(start + index * step, 3)
        box = centres.get(x)
        if box is None or box[1] > die[1] + TOLERANCE or box[3] < die[3] - TOLERANCE:
            missing.append(x)
    failures.check(not missing, f"every {every}rd {layer} track blocked across the block",
                   f"{len(missing)} missing, such as {missing[:3]}")
    extra = len(blocks) - len(range(0, count, every))
    failures.check(extra <= 0, f"no other {layer} tracks blocked", f"{extra} more")
    failures.check(all(b["except_pg"] for b in design["blockages"] if b["layer"] == layer),
                   f"{layer} blockages let supply vias through")


def check_chains(design, masters, settings, failures):
    components = design["components"]
    pin_net = {}
    net_pins = defaultdict(list)
    for net, data in design["nets"].items():
        for inst, pin in data["pins"]:
            pin_net[(inst, pin)] = net
            net_pins[net].append((inst, pin))

    def direction(inst, pin):
        if inst == "PIN":
            port = design["pins"].get(pin)
            return "OUTPUT" if port is not None and port.get("direction") == "OUTPUT" else "PORT"
        return masters[components[inst]["master"]]["pins"].get(pin, "INOUT")

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN" or direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def is_repeater(inst):
        return re.match(r"(INV|BUF|CKINV|HB\d)\w*_ASAP7", components[inst]["master"]) is not None

    # Clock of each flop, traced back through buffers, inverters and gates
    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None
            source, pin = found
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif is_repeater(source):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    registers = {n for n, c in components.items() if c["master"].startswith(("SDF", "DFF"))}

    def source_flops(inst):
        """Registers in the fan-in of a data pin, through at most four gates."""
        found = []
        nets = [(pin_net.get((inst, "D")), 0)]
        while nets:
            net, depth = nets.pop()
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                continue
            if source[0] in registers:
                found.append(source[0])
            elif depth < 4:
                master = masters[components[source[0]]["master"]]
                for pin, pin_direction in master["pins"].items():
                    if pin_direction == "INPUT" and (source[0], pin) in pin_net:
                        nets.append((pin_net[(source[0], pin)], depth + 1))
        return found

    scan = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain = {n for n, c in components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))}

    # Spare flops whose clock is still tied are no part of scan
    spares = {n for n in scan if SPARE.match(n) and clock_of(n) is None}
    scan -= spares
    print(f"      {len(spares)} unused spare flops excluded")
    failures.check(scan, "scan flops present")
    stray = sorted(n for n in plain if not n.startswith(RESET_SYNCS))
    failures.check(not stray, "every flop but the reset synchronizers is a scan flop", " ".join(stray[:3]))
    syncs_in_scan = sorted(n for n in scan if n.startswith(RESET_SYNCS))
    failures.check(not syncs_in_scan, "reset synchronizers stay out of scan", " ".join(syncs_in_scan[:3]))

    clocks = {n: clock_of(n) for n in scan | plain}
    unclocked = sorted(n for n in scan if clocks[n] not in CLOCK_PORTS)
    failures.check(not unclocked, "every scan flop on clk_core or clk_ahb", " ".join(unclocked[:3]))

    # Scan inputs and ports that a net reaches through buffers and inverters
    def reach(net):
        loads, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            for inst, pin in net_pins.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif inst in scan and pin == "SI":
                    loads.append(inst)
                elif inst not in scan and is_repeater(inst) and pin == "A":
                    nets.append(pin_net.get((inst, "Y")))
        return loads, ports

    chains = {}
    seen = set()
    broken = []
    for index in range(8):
        start = pin_net.get(("PIN", f"scan_in[{index}]")) or pin_net.get(("PIN", f"scan_in\\[{index}\\]"))
        order = []
        net = start
        ended = False
        while net is not None and len(order) <= len(scan):
            loads, ports = reach(net)
            if any(p.replace("\\", "") == f"scan_out[{index}]" for p in ports):
                ended = True
            if len(loads) != 1:
                if loads:
                    broken.append(f"chain {index} forks at {net}")
                break
            inst = loads[0]
            if inst in seen:
                broken.append(f"chain {index} meets {inst} again")
                break
            seen.add(inst)
            order.append(inst)
            net = pin_net.get((inst, "QN"))
        if not ended:
            broken.append(f"chain {index} does not reach scan_out[{index}]")
        chains[index] = order
    failures.check(not broken, "eight chains from scan_in to scan_out", "; ".join(broken[:3]))
    failures.check(seen == scan, "every scan flop on a chain", f"{len(scan - seen)} left off")

    expected_core = int(settings["SCAN_CHAINS_CORE"])
    domains = {}
    for index, order in chains.items():
        found = {clocks.get(n) for n in order}
        domains[index] = found.pop() if len(found) == 1 else None
        failures.check(len(found) == 0 and domains[index] is not None, f"chain {index} on one clock",
                       " ".join(sorted(str(c) for c in {clocks.get(n) for n in order})))
    core_chains = [i for i, d in domains.items() if d == "clk_core"]
    ahb_chains = [i for i, d in domains.items() if d == "clk_ahb"]
    failures.check(len(core_chains) == expected_core and len(ahb_chains) == int(settings["SCAN_CHAINS_AHB"]),
                   "seven chains on clk_core and one on clk_ahb", f"{len(core_chains)} and {len(ahb_chains)}")
    for clock, group in (("clk_core", core_chains), ("clk_ahb", ahb_chains)):
        lengths = [len(chains[i]) for i in group]
        if lengths:
            failures.check(max(lengths) - min(lengths) <= 2, f"chains on {clock} balanced", str(lengths))
            print(f"      {clock} chain lengths {lengths}")

    # A chain may not end on the first stage of a synchronizer
    for index, order in chains.items():
        if order:
            last = order[-1]
            crossing = any(clocks.get(source) not in (None, clocks.get(last)) for source in source_flops(last))
            failures.check(not crossing, f"chain {index} does not end on a synchronizer first stage", last)


def read_limits(path):
    limits = {}
    section = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        match = re.fullmatch(r"\[(\S+)\]", line)
        if match:
            section = match.group(1)
        match = re.fullmatch(r'(\w+)\s*=\s*"([^"]*)"', line)
        if match and section == "routing":
            limits[match.group(1)] = match.group(2)
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pin-order", default="flow/pin_order.cfg")
    parser.add_argument("--limits", default="signoff/ogee_wpe.limits.toml")
    parser.add_argument("--lef", nargs="+", default=sorted(str(p) for p in Path("build/tech/lef").glob("*.lef")))
    args = parser.parse_args()

    for path in [args.def_file, args.config, args.pin_order, args.limits] + args.lef:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    if not args.lef:
        fail("no LEF given")

    settings = read_settings(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    if not design["components"]:
        fail(f"{args.def_file} has no components")
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if missing:
        fail(f"no LEF for {', '.join(missing[:5])}")
    sections = read_pin_order(args.pin_order)
    limits = read_limits(args.limits)

    failures = Failures()
    core = check_outline(design, masters, settings, failures, args.stage)
    boxes = check_macros(design, masters, settings, core, failures)
    check_keepouts(design, masters, settings, boxes, failures, args.stage)
    check_pins(design, settings, sections, failures)
    check_layers(design, settings, failures, limits)
    check_reservation(design, settings, failures)
    if args.stage == "place":
        check_units(design, masters, settings, boxes, core, failures)
        check_chains(design, masters, settings, failures)

    print(f"check_floorplan: {failures.passed} passed, {len(failures.items)} failed")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
