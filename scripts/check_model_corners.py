#!/usr/bin/env python3
# ==========================================================================
# check_model_corners.py : clock-to-output delays of a grade's timing models
# ==========================================================================
"""Check that the block's timing models of one grade carry their own
corner's delays.

A model written in a session that holds several corners can take the slow
corner's clock-to-output delays into the fast model, which hides hold misses
at the top. Every clock-to-output arc (timing_type rising_edge or
falling_edge, tables cell_rise and cell_fall) must be in all three models,
and the smallest value of each table must rise strictly from FF to TT to SS.
The check fails on a missing or unreadable file, on a model without such
arcs, on an arc that one model lacks, and on an arc out of order.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = ("FF", "TT", "SS")
EDGE_TYPES = ("rising_edge", "falling_edge")
TABLES = ("cell_rise", "cell_fall")


class ModelError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ModelError(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


GROUP = re.compile(r"(\w+)\s*\((.*)\)\s*\{")
CLOSE = re.compile(r"\}\s*;?")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?")
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def statements(path):
    """The model's lines with continuations joined and comments removed."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line:
            yield number, line


def clock_to_output_arcs(path):
    """Map (pin, related pin, timing type, table, n) to the table's smallest
    value, n counting the pin's arcs of that clock and type."""
    stack = []
    pin = None
    timing = None
    arcs = {}
    counts = {}
    for number, line in statements(path):
        group = GROUP.fullmatch(line)
        if group:
            name, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(name)
            if name == "pin":
                pin = argument
            elif name == "timing":
                timing = {"tables": {}}
            continue
        if CLOSE.fullmatch(line):
            if not stack:
                raise ModelError(f"{path}:{number}: a brace closes no group")
            name = stack.pop()
            if name == "timing" and timing is not None:
                if timing.get("timing_type") in EDGE_TYPES and pin is not None:
                    key = (pin, timing.get("related_pin", "?"), timing["timing_type"])
                    counts[key] = counts.get(key, 0) + 1
                    if not timing["tables"]:
                        raise ModelError(f"{path}:{number}: arc of {pin} without a delay table")
                    for table, value in timing["tables"].items():
                        arcs[key + (table, counts[key])] = value
                timing = None
            elif name == "pin":
                pin = None
            continue
        attribute = ATTRIBUTE.fullmatch(line)
        if attribute:
            if timing is not None and stack and stack[-1] == "timing":
                timing[attribute.group(1)] = attribute.group(2).strip().strip('"')
            continue
        complex_attribute = COMPLEX.fullmatch(line)
        if complex_attribute:
            if complex_attribute.group(1) == "values" and timing is not None and stack[-1] in TABLES:
                numbers = NUMBER.findall(complex_attribute.group(2))
                if not numbers:
                    raise ModelError(f"{path}:{number}: a table without values")
                timing["tables"][stack[-1]] = min(float(value) for value in numbers)
            continue
        raise ModelError(f"{path}:{number}: unread line: {line[:60]}")
    if stack:
        raise ModelError(f"{path}: {len(stack)} groups not closed")
    if not arcs:
        raise ModelError(f"{path}: no clock-to-output arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", nargs=3, metavar="LIB", help="the FF, TT and SS models, in that order")
    args = parser.parse_args()
    try:
        arcs = [clock_to_output_arcs(path) for path in args.models]
    except (ModelError, OSError, UnicodeDecodeError) as error:
        print(f"check_model_corners: fail, {error}")
        return 1
    problems = []
    keys = set(arcs[0]) | set(arcs[1]) | set(arcs[2])
    for key in sorted(keys):
        present = [key in corner for corner in arcs]
        if not all(present):
            missing = [CORNERS[index] for index, here in enumerate(present) if not here]
            problems.append(f"{key[0]} from {key[1]} ({key[2]}, {key[3]} #{key[4]}): not in {', '.join(missing)}")
            continue
        ff, tt, ss = (corner[key] for corner in arcs)
        if not ff < tt < ss:
            problems.append(f"{key[0]} from {key[1]} ({key[2]}, {key[3]} #{key[4]}): "
                            f"FF {ff:g}, TT {tt:g}, SS {ss:g} ps")
    pins = {key[0] for key in keys}
    if problems:
        print(f"check_model_corners: fail, {len(problems)} of {len(keys)} clock-to-output tables")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
        return 1
    low = [min(corner.values()) for corner in arcs]
    high = [max(corner.values()) for corner in arcs]
    print(f"check_model_corners: pass, {len(keys)} clock-to-output tables on {len(pins)} outputs rise "
          f"from FF to TT to SS (smallest values {low[0]:g} to {high[0]:g} ps at FF, "
          f"{low[1]:g} to {high[1]:g} at TT, {low[2]:g} to {high[2]:g} at SS)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
