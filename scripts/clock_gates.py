#!/usr/bin/env python3
# ==========================================================================
# clock_gates.py : clock gates, gated banks and hold multiplexers of a flat
#                  netlist
# ==========================================================================
"""Reads a flat gate-level netlist of the block and reports its clock gates.

For each integrated clock gate: the flops it drives, its enable net, and
whether that enable reaches an input port through logic alone (no flop in
between).  For the whole netlist: gates, gated flops, the histogram of flops
per gate and per enable, gates that drive another gate (two in series), the
flops whose data input comes from an AND-OR cell that feeds the flop's own
output back (a hold multiplexer), and gates whose test pin is not on the
scan enable port (through buffers only).

    clock_gates.py NETLIST [--scan-enable scan_en] [--static PORTS] [--json OUT] [--check]

Ports named by --static (reset and test pins, which reach the unit gates'
enables only through the reset synchronizers' test bypass) do not count as
ports that drive an enable.

With --check the script fails (exit 1) on a gate in series with another, on
a gate whose test pin is not on the scan enable, or on a gate whose enable
reaches an input port.  A netlist it cannot read fails too.
"""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
HOLD_CELLS = ("AO32", "AO332")


def bit_names(decl, text):
    """The port nets of one declaration, one per bit."""
    names = []
    width = re.search(r"\[(\d+):(\d+)\]", decl)
    for name in text.split(","):
        name = name.strip()
        if not name:
            continue
        if width:
            hi, lo = int(width.group(1)), int(width.group(2))
            for b in range(min(hi, lo), max(hi, lo) + 1):
                names.append(f"{name}[{b}]")
        else:
            names.append(name)
    return names


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module"):]
    header_end = module.index(");")
    inputs = set()
    for m in PORT.finditer(module):
        if m.group(1) == "input":
            inputs.update(bit_names(m.group(0), m.group(2)))
    cells = {}
    for m in INSTANCE.finditer(module[header_end + 2:]):
        cell, name, body = m.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        pins = {p: n for p, n in PIN.findall(body)}
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        raise SystemExit(f"clock_gates: no cell read from {path}")
    # assign statements join nets: treat them as buffers
    assigns = {}
    for m in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", module, re.M):
        assigns[m.group(1)] = m.group(2)
    return inputs, cells, assigns


def analyse(path, scan_enable, static=()):
    inputs, cells, assigns = read_netlist(path)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for dst, src in assigns.items():
        driver.setdefault(dst, ("assign", src))

    def is_flop(cell):
        return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))

    def is_gate(cell):
        return cell.startswith("ICG")

    gates = {n: p for n, (c, p) in cells.items() if is_gate(c)}
    by_clock = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if is_flop(cell):
            by_clock[pins.get("CLK")].append(name)

    def reaches_port(net, limit=200000):
        """True if the net's fan-in cone reaches an input port through logic alone."""
        seen = set()
        stack = [net]
        while stack:
            n = stack.pop()
            if n in seen:
                continue
            seen.add(n)
            if len(seen) > limit:
                raise SystemExit("clock_gates: enable cone too large to trace")
            if n in inputs and n != scan_enable and n not in static:
                return n
            d = driver.get(n)
            if d is None:
                continue
            inst, pin = d
            if inst == "assign":
                stack.append(pin)
                continue
            cell, pins = cells[inst]
            if is_flop(cell) or is_gate(cell) or cell.startswith("TIE"):
                continue
            for p, m in pins.items():
                if p not in OUTPUT_PINS and m:
                    stack.append(m)
        return None

    def source_of(net):
        """The net behind buffers, and whether an odd number of inverters lies between."""
        inverted = False
        for _ in range(64):
            d = driver.get(net)
            if d is None:
                return net, inverted
            inst, pin = d
            if inst == "assign":
                net = pin
                continue
            cell, pins = cells[inst]
            if cell.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif cell.startswith(("INV", "CKINV")):
                net = pins.get("A")
                inverted = not inverted
            else:
                return net, inverted
        return net, inverted

    report = {"netlist": path, "gates": [], "series": [], "test_pin_off_scan": [],
              "port_enables": []}
    per_gate = collections.Counter()
    per_enable = collections.defaultdict(int)
    gated = 0
    for name, pins in sorted(gates.items()):
        out = pins.get("GCLK")
        flops = by_clock.get(out, [])
        gated += len(flops)
        per_gate[len(flops)] += 1
        per_enable[pins.get("ENA")] += len(flops)
        for inst, pin in loads.get(out, []):
            if is_gate(cells[inst][0]):
                report["series"].append([name, inst])
        test_source, test_inverted = source_of(pins.get("SE"))
        if test_source != scan_enable or test_inverted:
            report["test_pin_off_scan"].append([name, pins.get("SE")])
        port = reaches_port(pins.get("ENA"))
        if port:
            report["port_enables"].append([name, port])
        report["gates"].append({"gate": name, "cell": cells[name][0], "flops": len(flops),
                                "enable": pins.get("ENA"), "test": pins.get("SE"),
                                "port": port})

    hold = 0
    for name, (cell, pins) in cells.items():
        if not is_flop(cell):
            continue
        d = driver.get(pins.get("D"))
        if not d or d[0] == "assign":
            continue
        dcell, dpins = cells[d[0]]
        if not dcell.startswith(HOLD_CELLS):
            continue
        own = {pins.get("QN"), pins.get("Q")} - {None}
        # the flop's output, or its inverse, comes back into the cell
        back = set(own)
        for net in own:
            for inst, pin in loads.get(net, []):
                c, p = cells[inst]
                if c.startswith("INV"):
                    back.add(p.get("Y"))
        if back & set(v for k, v in dpins.items() if k not in OUTPUT_PINS):
            hold += 1

    report["summary"] = {
        "cells": len(cells),
        "flops": sum(len(v) for v in by_clock.values()),
        "gates": len(gates),
        "gated_flops": gated,
        "hold_multiplexers": hold,
        "flops_per_gate": sorted(per_gate.items()),
        "enables": len(per_enable),
        "flops_per_enable": sorted(collections.Counter(per_enable.values()).items()),
        "gates_in_series": len(report["series"]),
        "test_pins_off_scan": len(report["test_pin_off_scan"]),
        "port_driven_enables": len(report["port_enables"]),
    }
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--static", default="test_mode,rst_core_n,rst_ahb_n")
    parser.add_argument("--json")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    report = analyse(args.netlist, args.scan_enable, set(args.static.split(",")))
    s = report["summary"]
    for key, value in s.items():
        print(f"{key:22s} {value}")
    for a, b in report["series"]:
        print(f"series    {a} drives {b}")
    for g, net in report["test_pin_off_scan"]:
        print(f"test pin  {g} on {net}")
    for g, port in report["port_enables"]:
        print(f"port      {g} enable from {port}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)
    if args.check and (s["gates_in_series"] or s["test_pins_off_scan"] or s["port_driven_enables"]):
        print("clock gates: FAIL")
        return 1
    if args.check:
        print("clock gates: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
