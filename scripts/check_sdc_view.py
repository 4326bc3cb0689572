#!/usr/bin/env python3
# ==========================================================================
# check_sdc_view.py : hand-off SDC stands alone and covers every port
# ==========================================================================
"""Checks a written SDC for hand-off: it sources nothing and names no file,
procedure or variable; it creates the named clocks at their periods, holds
the named ports by case analysis, carries uncertainty and derates, and gives
every input and output port of the netlist's top module a minimum and a
maximum delay (clock ports aside).
"""

import argparse
import re
import sys

FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"\$"), "uses a variable"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls a procedure"),
    (re.compile(r"^\s*proc\b"), "defines a procedure"),
    (re.compile(r"(^|[\s\"{])/(opt|work|var|home|tmp)/"), "names a file"),
]


def fail(problems):
    for problem in problems:
        print(f"check_sdc_view: {problem}", file=sys.stderr)
    sys.exit(1)


def top_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail([f"{netlist}: no module {top}"])
    body = match.group(2)
    ports = {"input": set(), "output": set()}
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        bits = None
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits = range(min(high, low), max(high, low) + 1)
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if bits is None:
                ports[direction].add(name)
            else:
                ports[direction].update(f"{name}[{bit}]" for bit in bits)
    if not ports["input"] or not ports["output"]:
        fail([f"{netlist}: no ports read from module {top}"])
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=PERIOD")
    parser.add_argument("--case", action="append", default=[], metavar="PORT=VALUE")
    args = parser.parse_args()

    lines = open(args.sdc).read().replace("\\\n", " ").splitlines()
    problems = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        # Names in braces are literal, such as a register's $_DFF_P_
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        for pattern, what in FORBIDDEN:
            if pattern.search(bare):
                problems.append(f"{args.sdc}:{number}: {what}: {line.strip()[:80]}")

    statements = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    text = "\n".join(statements)

    for item in args.clock:
        name, period = item.split("=")
        match = re.search(rf"create_clock -name {re.escape(name)} -period (\S+)", text)
        if not match:
            problems.append(f"no clock {name}")
        elif abs(float(match.group(1)) - float(period)) > 1e-3:
            problems.append(f"clock {name} has period {match.group(1)}, not {period}")
    for item in args.case:
        port, value = item.split("=")
        if not re.search(rf"set_case_analysis {re.escape(value)} \[get_ports \{{{re.escape(port)}\}}\]", text):
            problems.append(f"no case analysis {value} on {port}")
    if "set_clock_uncertainty -setup" not in text or "set_clock_uncertainty -hold" not in text:
        problems.append("no setup and hold uncertainty")
    if not re.search(r"set_timing_derate -early", text) or not re.search(r"set_timing_derate -late", text):
        problems.append("no early and late derates")

    delays = {}
    for line in statements:
        match = re.match(r"\s*set_(input|output)_delay \S+ (.*)\[get_ports \{(.+?)\}\]\s*$", line)
        if match:
            kind, options, port = match.groups()
            side = re.search(r"-(min|max)\b", options)
            delays.setdefault((kind, port), set()).update([side.group(1)] if side else ["min", "max"])
    ports = top_ports(args.netlist, args.top)
    clocks = {item.split("=")[0] for item in args.clock}
    for direction in ("input", "output"):
        for port in sorted(ports[direction] - clocks):
            sides = delays.get((direction, port), set())
            if sides != {"min", "max"}:
                problems.append(f"{direction} {port} has no {' and '.join(sorted({'min', 'max'} - sides))} delay")
    if problems:
        fail(problems[:20] + ([f"and {len(problems) - 20} more"] if len(problems) > 20 else []))
    counted = len(ports["input"]) + len(ports["output"])
    print(f"check_sdc_view: {args.sdc}: pass ({counted} ports, {len(args.clock)} clocks, {len(args.case)} held ports)")


if __name__ == "__main__":
    main()
