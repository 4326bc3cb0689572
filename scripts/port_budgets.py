#!/usr/bin/env python3
# ==========================================================================
# port_budgets.py : sign-off port slack of each interface and grade
# ==========================================================================
"""Worst sign-off slack over each interface's inputs and outputs.

Usage: scripts/port_budgets.py GRADE=RUN:FUNC_SDC[,SHIFT_SDC] ...

Reads the slack rows that the sign-off command writes for each mode and
corner (RUN/timing/MODE/CORNER/sta.tsv): setup at SS and hold at FF, in the
functional mode for the data interfaces and in shift mode for scan. Each
budget is read from the grade's own constraints, which set it as a figure
or as an expression of earlier settings, in the mode's file or in a file
that it sources. Prints one table row an interface and grade, in ps.
"""

import argparse
import ast
import operator
import re
import sys
from pathlib import Path

# Interface, edge, mode, budget settings, port prefixes
INTERFACES = [
    ("reference cache", "north", "func", ("rc_budget",), ("rc_",)),
    ("result stream", "south", "func", ("res_budget",), ("res_",)),
    ("AHB-Lite", "west", "func", ("ahb_budget",), ("ahb_",)),
    ("scan, shift mode", "east", "shift", ("core_test_budget", "ahb_test_budget"), ("scan_in", "scan_out")),
]

SET = re.compile(r"^\s*set\s+(\w+)\s+(.*?)\s*$")
SOURCE = re.compile(r"^\s*source\s+\$sdc_dir/(\S+)\s*$")
EXPR = re.compile(r"^\[expr\s*\{(.*)\}\]$")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.Div: operator.truediv, ast.USub: operator.neg}
FUNCTIONS = {"min": min, "max": max}


def evaluate(text, values):
    """Value of a Tcl expression of figures and earlier settings."""
    names = re.findall(r"\$(\w+)", text)
    for name in names:
        if name not in values:
            raise ValueError(f"{name} is not set before {text}")
    tree = ast.parse(re.sub(r"\$(\w+)", r"\1", text), mode="eval")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name):
            return values[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.operand))
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in FUNCTIONS \
                and node.args and not node.keywords:
            return FUNCTIONS[node.func.id](walk(argument) for argument in node.args)
        raise ValueError(f"cannot evaluate {text}")

    return walk(tree)


def read_settings(path, values=None):
    """Numeric settings of a mode's constraints, in the order Tcl sets them."""
    values = {} if values is None else values
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        source = SOURCE.match(line)
        if source:
            read_settings(Path(path).parent / source.group(1), values)
            continue
        found = SET.match(line)
        if not found:
            continue
        name, value = found.groups()
        if NUMBER.match(value):
            values[name] = float(value)
        elif EXPR.match(value):
            values[name] = evaluate(EXPR.match(value).group(1), values)
    return values


def read_slack(path):
    rows = []
    ports = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"unparsed slack row: {line}")
        _, side, _, _, slack, end, start = fields
        rows.append((side, float(slack) * 1000, end, start))
    return rows, ports


def worst(rows, side, prefixes, ports, direction):
    found = None
    for row_side, slack, end, start in rows:
        if row_side != side:
            continue
        name = start if direction == "in" else end
        if name in ports and name.startswith(prefixes):
            found = slack if found is None else min(found, slack)
    return found


def grade_rows(grade, run, sdc_files):
    budgets = {}
    for mode, path in zip(("func", "shift"), sdc_files):
        budgets[mode] = read_settings(path)
    lines = []
    failed = False
    for name, edge, mode, settings, prefixes in INTERFACES:
        if mode not in budgets:
            raise ValueError(f"{grade}: no constraints of mode {mode}")
        missing = [setting for setting in settings if setting not in budgets[mode]]
        if missing:
            raise ValueError(f"{grade}: {', '.join(missing)} not set in the {mode} constraints")
        figures = sorted({budgets[mode][setting] for setting in settings})
        budget = " / ".join(f"{figure:,.0f}" for figure in figures) + " ps"
        cells = []
        for corner, side in (("SS", "max"), ("FF", "min")):
            path = Path(run) / "timing" / mode / corner / "sta.tsv"
            try:
                rows, ports = read_slack(path)
            except OSError as error:
                raise ValueError(f"{path}: cannot be read ({error})")
            pair = [worst(rows, side, prefixes, ports, direction) for direction in ("in", "out")]
            if None in pair:
                print(f"port_budgets: {grade}: no {side} path for {name} at {corner}")
                failed = True
            cells.append(" / ".join("-" if value is None else f"{value:+,.1f}" for value in pair))
        lines.append(f"{grade:<14}  {name:<16}  {edge:<5}  {budget:<9}  {cells[0]:<20}  {cells[1]}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("grades", nargs="+", metavar="GRADE=RUN:FUNC_SDC[,SHIFT_SDC]")
    args = parser.parse_args()

    lines = [f"{'grade':<14}  {'interface':<16}  {'edge':<5}  {'budget':<9}  "
             f"{'setup SS in / out':<20}  hold FF in / out"]
    failed = False
    for entry in args.grades:
        found = re.match(r"^([^=]+)=([^:]+):(.+)$", entry)
        if not found:
            print(f"port_budgets: cannot read {entry}")
            return 1
        grade, run, files = found.groups()
        try:
            rows, grade_failed = grade_rows(grade, run, files.split(","))
        except (OSError, ValueError, SyntaxError) as error:
            print(f"port_budgets: {error}")
            return 1
        lines += rows
        failed |= grade_failed
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
