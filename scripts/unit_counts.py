#!/usr/bin/env python3
# ==========================================================================
# unit_counts.py : cells and area of each unit of a flat netlist
# ==========================================================================
"""Count cells, flops, macros and area by unit in a flat netlist or DEF.

Usage: scripts/unit_counts.py NETLIST|DEF --lef LEF.. [--depth N]

Instance names carry their unit path (u_search.u_sad...).  Index brackets
are folded, so the sixteen lanes of a unit count as one row.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def instances(path, sizes):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            yield match.group(1).replace("\\", ""), match.group(2)
        return
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(text):
        if match.group(1) in sizes:
            yield match.group(2).lstrip("\\"), match.group(1)


def unit_of(name, depth):
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    folded = [re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+$", "_*", p)) for p in parts[:depth]]
    return ".".join(folded)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    if not sizes:
        print("unit_counts: no LEF sizes read", file=sys.stderr)
        return 1
    rows = defaultdict(lambda: [0, 0, 0, 0.0])
    for name, master in instances(args.design, sizes):
        if master not in sizes:
            print(f"unit_counts: no LEF for {master}", file=sys.stderr)
            return 1
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        for depth in range(1, args.depth + 1):
            unit = unit_of(name, depth)
            if depth > 1 and unit.count(".") < depth - 1:
                continue
            row = rows[unit]
            macro = master.startswith("fakeram")
            row[0] += 0 if macro else 1
            row[1] += 1 if re.match(r"(S?DF|DFF)", master) else 0
            row[2] += 1 if macro else 0
            row[3] += 0 if macro else sizes[master]
    if not rows:
        print(f"unit_counts: no cell found in {args.design}", file=sys.stderr)
        return 1

    total = [sum(r[i] for u, r in rows.items() if "." not in u) for i in range(4)]
    print(f"{'unit':<40} {'cells':>8} {'flops':>7} {'macros':>6} {'area um2':>10}")
    for unit in sorted(rows, key=lambda u: (u.split(".")[0], u)):
        cells, flops, macros, area = rows[unit]
        indent = "  " * unit.count(".")
        print(f"{indent + unit:<40} {cells:>8} {flops:>7} {macros:>6} {area:>10.1f}")
    print(f"{'total':<40} {total[0]:>8} {total[1]:>7} {total[2]:>6} {total[3]:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
