#!/usr/bin/env python3
# ==========================================================================
# check_no_slvt.py : fails on any SLVT cell in a netlist or DEF
# ==========================================================================
"""Fail on any ASAP7 SLVT cell in Verilog netlists or DEF files.

Usage: scripts/check_no_slvt.py FILE..

A file that can't be read, or that holds no cell at all, fails too.
"""

import re
import sys
from pathlib import Path

CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM))\b")


def cells_of(path):
    text = Path(path).read_text()
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError("COMPONENTS section not closed")
        text = section.group(1)
    return CELL.findall(text)


def main():
    if len(sys.argv) < 2:
        print(__doc__, file=sys.stderr)
        return 1
    failed = False
    for path in sys.argv[1:]:
        try:
            cells = cells_of(path)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"check_no_slvt: {path}: cannot be read ({error})")
            failed = True
            continue
        if not cells:
            print(f"check_no_slvt: {path}: no ASAP7 cell found")
            failed = True
            continue
        slvt = sorted({name for name, flavour in cells if flavour == "SL"})
        counts = {}
        for _, flavour in cells:
            counts[flavour] = counts.get(flavour, 0) + 1
        summary = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
        if slvt:
            print(f"check_no_slvt: {path}: FAIL, SLVT cells {', '.join(slvt[:8])} ({summary})")
            failed = True
        else:
            print(f"check_no_slvt: {path}: pass ({summary})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
