#!/usr/bin/env python3
# ==========================================================================
# timing_profile.py : failing setup paths sorted into classes
# ==========================================================================
"""Sort the failing setup paths of a stage into classes.

The input is the timer's full report of one worst path to each failing end
(flow/profile.tcl).  A class is the start unit and end unit with the kind of
each end: macro, register, input or output port, or clock-gate enable.  For
each class the table gives the count, worst slack and total negative slack,
and for its worst path the logic depth, the cell delay and the wire delay.
"""

import argparse
import re
import sys
from collections import defaultdict

SEARCH_PARTS = ("u_search.",)
PIN_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)")


def fail(message):
    print(f"timing_profile: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(instance):
    # Units are the top level's instances; the search core is split into
    # its own units, since they lie apart on the floor
    parts = instance.split(".")
    if instance.startswith(SEARCH_PARTS) and len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "top"


def kind_of(cell, pin, is_port):
    if is_port:
        return "port"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "gate" if pin in ("ENA", "SE") else "register"
    return "register"


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start_name = lines[0].split()[0]
        start_port = "input port" in block.split("Endpoint:")[0] or "(input)" in lines[0]
        end_line = block.split("Endpoint: ", 1)[1].splitlines()
        end_name = end_line[0].split()[0]
        end_port = "output port" in end_line[0] + (end_line[1] if len(end_line) > 1 else "")
        pins = []
        slack = None
        for line in lines:
            match = PIN_LINE.match(line)
            if match:
                delay, _, pin, cell = match.groups()
                pins.append((float(delay), pin, cell))
                continue
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            fail(f"no slack line in the path to {end_name}")
        if not pins and not (start_port and end_port):
            fail(f"no pin lines in the path to {end_name}")
        cell_delay = 0.0
        wire_delay = 0.0
        depth = 0
        previous = None
        for index, (delay, pin, cell) in enumerate(pins):
            instance = pin.rsplit("/", 1)[0] if "/" in pin else None
            if previous is not None and instance is not None and instance == previous:
                cell_delay += delay
                if index > 1:
                    depth += 1
            elif index > 0:
                wire_delay += delay
            previous = instance
        start_instance = start_name if start_port else start_name.rsplit("/", 1)[0]
        start_cell = pins[0][2] if pins else "port"
        end_pin = end_name.rsplit("/", 1)[-1] if not end_port else ""
        end_instance = end_name if end_port else end_name.rsplit("/", 1)[0]
        end_cell = pins[-1][2] if pins else "port"
        start_kind = "input port" if start_port else kind_of(start_cell, "", False)
        end_kind = "output port" if end_port else kind_of(end_cell, end_pin, False)
        if end_kind == "gate":
            end_kind = "gate enable"
        start_unit = "port" if start_port else unit_of(start_instance)
        end_unit = "port" if end_port else unit_of(end_instance)
        paths.append({
            "start": start_name, "end": end_name, "slack": slack,
            "start_kind": start_kind, "end_kind": end_kind,
            "start_unit": start_unit, "end_unit": end_unit,
            "depth": depth, "cell": cell_delay, "wire": wire_delay,
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="full report of the failing paths")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        fail(str(error))
    if "Startpoint: " not in text and "No paths found" not in text:
        fail(f"{args.report} holds no path and no statement that none fails")
    paths = parse(text)

    classes = defaultdict(list)
    for path in paths:
        kind = f"{path['start_kind']} to {path['end_kind']}"
        classes[(path["start_unit"], path["end_unit"], kind)].append(path)

    rows = []
    for (start_unit, end_unit, kind), members in classes.items():
        worst = min(members, key=lambda path: path["slack"])
        total = sum(path["slack"] for path in members)
        rows.append((worst["slack"], start_unit, end_unit, kind, len(members), total, worst))
    rows.sort(key=lambda row: row[0])

    total = sum(path["slack"] for path in paths)
    print(f"ends {len(paths)}  worst {min((p['slack'] for p in paths), default=0.0):.1f} ps"
          f"  total {total:.1f} ps  classes {len(rows)}")
    print(f"{'start unit':<18} {'end unit':<18} {'kind':<26} {'ends':>5} {'worst':>8} {'total':>9}"
          f" {'depth':>5} {'cell':>7} {'wire':>6}  worst end")
    for worst_slack, start_unit, end_unit, kind, count, class_total, worst in rows:
        print(f"{start_unit:<18} {end_unit:<18} {kind:<26} {count:>5} {worst_slack:>8.1f} {class_total:>9.1f}"
              f" {worst['depth']:>5} {worst['cell']:>7.1f} {worst['wire']:>6.1f}  {worst['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
