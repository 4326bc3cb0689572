#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : traces the scan chains of a netlist
# ==========================================================================
"""Trace every scan chain of a flat netlist from scan_in to scan_out.

Usage: scripts/scan_chains.py NETLIST --chains N [--plusargs FILE]

Each chain is followed from its scan_in port through the SI and QN pins of
the scan flops, and through buffers and inverters, to its scan_out port.
A chain that forks, stops or ends elsewhere fails, and so does a scan flop
that lies on no chain or on two, or a plain flop outside the reset
synchronizers. With --plusargs, the length and inversion of each chain are
written as simulator plusargs.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
RESET_SYNC = re.compile(r"^\\?u_(core|ahb)_reset\.")
SPARE = re.compile(r"^\\?spare_\d+_")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError("assign statements are not traced")
    return cells, loads


def next_stage(net, cells, loads, port):
    """Scan flops whose SI the net reaches, the inversion to each, and
    whether the port is reached, through buffers and inverters."""
    flops = []
    port_inversions = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversion = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            port_inversions.append(inversion)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                flops.append((name, inversion))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                inverted = inversion ^ bool(INVERTER.match(master))
                if "Y" in pins:
                    pending.append((pins["Y"], inverted))
    return flops, port_inversions


def trace(index, cells, loads):
    net = f"scan_in[{index}]"
    port = f"scan_out[{index}]"
    order = []
    inversion = 0
    while True:
        flops, port_inversions = next_stage(net, cells, loads, port)
        if len(flops) + len(port_inversions) != 1:
            where = order[-1] if order else f"scan_in[{index}]"
            found = [name for name, _ in flops] + ([port] if port_inversions else [])
            raise ValueError(f"chain {index} after {where}: reaches {len(found)} ends "
                             f"({', '.join(found[:4]) or 'none'})")
        if port_inversions:
            return order, inversion ^ port_inversions[0]
        name, stage_inversion = flops[0]
        if name in order:
            raise ValueError(f"chain {index} loops at {name}")
        order.append(name)
        # QN inverts the scan input
        inversion ^= stage_inversion ^ 1
        net = cells[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {index}: {name} has no QN net")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs")
    args = parser.parse_args()

    try:
        cells, loads = read_netlist(args.netlist)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"scan_chains: {args.netlist}: cannot be read ({error})")
        return 1
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        print(f"scan_chains: {args.netlist}: no scan flop")
        return 1

    # Only the reset synchronizers may stay plain flops
    plain = sorted(name for name, (master, _) in cells.items()
                   if PLAIN_FLOP.match(master) and not RESET_SYNC.match(name))
    failed = False
    if plain:
        print(f"scan_chains: FAIL, {len(plain)} flops without scan ({plain[0]})")
        failed = True

    chains = []
    for index in range(args.chains):
        try:
            order, inversion = trace(index, cells, loads)
        except ValueError as error:
            print(f"scan_chains: FAIL, {error}")
            failed = True
            continue
        chains.append((index, order, inversion))
        print(f"scan_chains: chain {index}  {len(order):5d} flops  "
              f"{'inverting' if inversion else 'in phase'}")

    # Every scan flop on exactly one chain
    placed = defaultdict(int)
    for _, order, _ in chains:
        for name in order:
            placed[name] += 1
    twice = sorted(name for name, count in placed.items() if count > 1)
    if twice:
        print(f"scan_chains: FAIL, {len(twice)} flops on two chains ({twice[0]})")
        failed = True
    # Spare flops that no change has used are on no chain
    spares = sorted(name for name in scan_flops - set(placed) if SPARE.match(name))
    if spares:
        print(f"scan_chains: {len(spares)} unused spare flops excluded")
        scan_flops -= set(spares)
    if not failed:
        missing = sorted(scan_flops - set(placed))
        if missing:
            print(f"scan_chains: FAIL, {len(missing)} scan flops on no chain ({missing[0]})")
            failed = True
    if failed:
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write(f"+chains={args.chains}\n")
            for index, order, inversion in chains:
                plusargs.write(f"+length{index}={len(order)} +invert{index}={inversion}\n")
    synchronizers = sum(1 for name, (master, _) in cells.items() if PLAIN_FLOP.match(master))
    print(f"scan_chains: pass, {len(scan_flops)} scan flops on {args.chains} chains, "
          f"{synchronizers} synchronizer flops without scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
