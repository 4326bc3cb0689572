#!/usr/bin/env python3
# ==========================================================================
# tie_gate_test_pin.py : ties one clock gate's test pin low
# ==========================================================================
"""Copy a flat netlist with one clock gate's SE pin tied to 1'b0."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import scan_chains

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
TEST_PIN = re.compile(r"\.SE\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def blank(match):
    return " " * len(match.group(0))


def read_cells(text):
    """Instances by name, with the span of each body in the text."""
    # Comments are blanked in place, so that spans match the original text
    bare = re.sub(r"//[^\n]*", blank, text)
    bare = re.sub(r"/\*.*?\*/", blank, bare, flags=re.S)
    cells = {}
    for match in INSTANCE.finditer(bare):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        cells[name.lstrip("\\")] = (master, pins, match.span(3))
    return cells


def clocked_flops(net, cells):
    """Flops clocked by the net, directly or through buffers and inverters."""
    loads = defaultdict(list)
    for name, (master, pins, _) in cells.items():
        for pin, load in pins.items():
            loads[load].append((name, pin))

    flops = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins, _ = cells[name]
            if pin == "CLK" and FLOP.match(master):
                flops.add(name)
            elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                pending.append(pins["Y"])
    return flops


def held_chains(netlist, count, flops):
    """Sorted numbers of the scan chains that hold any of the flops."""
    cells, loads = scan_chains.read_netlist(netlist)
    chains = set()
    for index in range(count):
        order, _ = scan_chains.trace(index, cells, loads)
        if flops & {name.lstrip("\\") for name in order}:
            chains.add(index)
    if not chains:
        raise ValueError("no chain holds the gate's flops")
    return sorted(chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", help="instance name (default: the first inferred gate)")
    parser.add_argument("--chains", type=int, help="scan chains to trace")
    parser.add_argument("--chain-file", help="writes the chains that hold the gate's flops")
    args = parser.parse_args()
    if args.chain_file and not args.chains:
        parser.error("--chain-file needs --chains")

    if Path(args.output).resolve() == Path(args.netlist).resolve():
        print(f"tie_gate_test_pin: FAIL, {args.output} would overwrite the netlist")
        return 1
    try:
        text = Path(args.netlist).read_text()
    except (OSError, UnicodeDecodeError) as error:
        print(f"tie_gate_test_pin: {args.netlist}: cannot be read ({error})")
        return 1
    cells = read_cells(text)
    gates = sorted(name for name, (master, _, _) in cells.items() if master.startswith("ICG"))

    # Pick the gate
    if args.gate:
        gate = args.gate.lstrip("\\").strip()
        if gate not in gates:
            print(f"tie_gate_test_pin: FAIL, no clock gate {gate} in {args.netlist}")
            return 1
    else:
        inferred = [name for name in gates if "clockgate" in name]
        if not inferred:
            print(f"tie_gate_test_pin: FAIL, no inferred clock gate in {args.netlist}")
            return 1
        gate = inferred[0]

    master, pins, (start, end) = cells[gate]
    body = text[start:end]
    test_pins = TEST_PIN.findall(body)
    if len(test_pins) != 1 or not test_pins[0]:
        print(f"tie_gate_test_pin: FAIL, {gate} ({master}) has no connected SE pin")
        return 1

    # Tie SE low
    tied = TEST_PIN.sub(".SE(1'b0)", body)
    Path(args.output).write_text(text[:start] + tied + text[end:])

    flops = clocked_flops(pins.get("GCLK"), cells)
    print(f"tie_gate_test_pin: gate {gate} ({master})")
    print(f"tie_gate_test_pin: SE was on {test_pins[0].strip()}, now 1'b0")
    print(f"tie_gate_test_pin: GCLK net {pins.get('GCLK', 'none').strip()} clocks {len(flops)} flops")

    # Chains that hold the gate's flops
    if args.chains:
        try:
            chains = held_chains(args.netlist, args.chains, flops)
        except (OSError, ValueError) as error:
            print(f"tie_gate_test_pin: FAIL, chains of {args.netlist} not traced ({error})")
            return 1
        numbers = " ".join(str(index) for index in chains)
        print(f"tie_gate_test_pin: its flops lie on chains {numbers}")
        if args.chain_file:
            Path(args.chain_file).write_text(numbers + "\n")
    print(f"tie_gate_test_pin: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
