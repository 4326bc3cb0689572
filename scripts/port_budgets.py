#!/usr/bin/env python3
# ==========================================================================
# port_budgets.py : sign-off port slack of each interface
# ==========================================================================
"""Worst sign-off slack over each interface's inputs and outputs.

Reads the slack rows that the sign-off command writes for each mode and
corner (OUT/timing/MODE/CORNER/sta.tsv): setup at SS and hold at FF, in the
functional mode for the data interfaces and in shift mode for scan. Prints
one table row an interface, in ps.
"""

import argparse
import sys
from pathlib import Path

INTERFACES = [
    ("reference cache", "north", "530 ps", "func", ("rc_",)),
    ("result stream", "south", "470 ps", "func", ("res_",)),
    ("AHB-Lite", "west", "1.25 ns", "func", ("ahb_",)),
    ("scan, shift mode", "east", "3 ns", "shift", ("scan_in", "scan_out")),
]


def read_slack(path, ports):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"unparsed slack row: {line}")
        _, side, _, _, slack, end, start = fields
        rows.append((side, float(slack) * 1000, end, start))
    return rows


def worst(rows, side, prefixes, ports, direction):
    found = None
    for row_side, slack, end, start in rows:
        if row_side != side:
            continue
        name = start if direction == "in" else end
        if name in ports and name.startswith(prefixes):
            found = slack if found is None else min(found, slack)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="output folder of a sign-off run")
    args = parser.parse_args()

    out = Path(args.signoff)
    failed = False
    lines = []
    for name, edge, budget, mode, prefixes in INTERFACES:
        cells = []
        for corner, side in (("SS", "max"), ("FF", "min")):
            path = out / "timing" / mode / corner / "sta.tsv"
            try:
                text = path.read_text()
            except OSError as error:
                print(f"port_budgets: {path}: cannot be read ({error})")
                return 1
            ports = {f[1] for f in (l.split("\t") for l in text.splitlines()) if f[0] == "port"}
            try:
                rows = read_slack(path, ports)
            except ValueError as error:
                print(f"port_budgets: {path}: {error}")
                return 1
            pair = [worst(rows, side, prefixes, ports, direction) for direction in ("in", "out")]
            if None in pair:
                print(f"port_budgets: no {side} path for {name} at {corner}")
                failed = True
            cells.append(" / ".join("-" if v is None else f"{v:+,.1f}" for v in pair))
        lines.append(f"{name:<16}  {edge:<5}  {budget:<7}  {cells[0]:<20}  {cells[1]}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
