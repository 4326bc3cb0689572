#!/usr/bin/env python3
# ==========================================================================
# correlate_timing.py : flow timing against sign-off's, end by end
# ==========================================================================
"""Compares the flow's timing of the worst ends with sign-off's.

ends:  writes the worst hold ends at FF and setup ends at SS of a sign-off
       run (timing/func/CORNER/sta.tsv), and the worst output port of each
       interface, as the flow's timing.tcl reads them.
table: joins the flow's ends.tsv with sign-off's slack of the same ends and
       gives the data path's net of most wire resistance, with its
       capacitance and resistance, in each SPEF named (NAME=FILE), as an RST
       table.  It fails where register ends differ by more than the limit,
       or where the flow reads an output port better than sign-off does.
"""

import argparse
import os
import sys

CHECKS = (("FF", "min"), ("SS", "max"))


def fail(message):
    print(f"correlate_timing: {message}", file=sys.stderr)
    sys.exit(1)


def signoff_slacks(run, corner, side):
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                try:
                    slack = float(fields[4]) * 1000.0
                except (IndexError, ValueError):
                    fail(f"{path}: cannot read {line.strip()}")
                end = fields[5]
                slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail(f"{path}: no {side} slack")
    return slacks


# An output port may read no better in the flow than in sign-off, within
# the reports' rounding (ps)
PORT_TOLERANCE = 0.1

# Output ports of each interface, by name
INTERFACES = (("reference cache", "rc_"), ("result stream", "res_"), ("AHB-Lite", "ahb_"))


def is_port(end):
    return "/" not in end


def write_ends(args):
    lines = []
    for corner, side in CHECKS:
        slacks = signoff_slacks(args.signoff, corner, side)
        worst = sorted(slacks.items(), key=lambda item: item[1])[:args.count]
        lines += [f"{corner}\t{side}\t{end}" for end, _ in worst]

        # The worst output port of each interface, whether or not it is
        # among the worst ends
        chosen = {end for end, _ in worst}
        for name, prefix in INTERFACES:
            ports = sorted((slack, end) for end, slack in slacks.items() if is_port(end) and end.startswith(prefix))
            if not ports:
                fail(f"no {side} slack at an output of the {name} interface at {corner}")
            if ports[0][1] not in chosen:
                lines.append(f"{corner}\t{side}\t{ports[0][1]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"correlate_timing: {len(lines)} ends in {args.out}")


def spef_nets(path, wanted):
    """Total wire capacitance (fF) and resistance (Ohm) of the wanted nets."""
    names = {}
    found = {}
    current = None
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, _, name = line.partition(" ")
                    names[key] = name.strip()
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = [float(total) * 1000.0, 0.0]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    found[current][1] += float(fields[3])
    missing = wanted - set(found)
    if missing:
        fail(f"{path}: {len(missing)} nets missing, such as {sorted(missing)[0]}")
    return found


def write_table(args):
    rows = []
    with open(args.ends) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["corner", "side", "end", "arrival_ps", "slack_ps"]:
            fail(f"{args.ends}: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{args.ends}: cannot read {line.strip()}")
            rows.append(fields)
    if not rows:
        fail(f"{args.ends}: no ends")

    slacks = {check: signoff_slacks(args.signoff, *check) for check in CHECKS}
    wanted = {net for row in rows for net in row[5].split(",") if net}
    spefs = []
    for item in args.spef:
        name, _, path = item.partition("=")
        spefs.append((name, spef_nets(path, wanted)))

    columns = ["Corner", "End", "Flow (ps)", "Sign-off (ps)", "Difference"]
    for name, _ in spefs:
        columns += [f"Net of most R, {name}", "C (fF)", "R (Ohm)"]
    table = []
    worst = 0.0
    port_worst = 0.0
    ports = 0
    optimistic = []
    for corner, side, end, arrival, slack, nets in rows:
        if end not in slacks[(corner, side)]:
            fail(f"sign-off has no {side} slack at {end}")
        theirs = slacks[(corner, side)][end]
        difference = float(slack) - theirs
        if is_port(end):
            port_worst = max(port_worst, abs(difference))
            ports += 1
            if difference > PORT_TOLERANCE:
                optimistic.append(f"{end} at {corner} {side} by {difference:.1f} ps")
        else:
            worst = max(worst, abs(difference))
        check = "hold" if side == "min" else "setup"
        cells = [f"{corner} {check}", end.replace("$", "\\$"), f"{float(slack):.1f}", f"{theirs:.1f}",
                 f"{difference:+.1f}"]
        for _, found in spefs:
            names = [net for net in nets.split(",") if net]
            if not names:
                cells += ["-", "-", "-"]
                continue
            largest = max(names, key=lambda n: found[n][1])
            cells += [largest.replace("$", "\\$"), f"{found[largest][0]:.2f}", f"{found[largest][1]:.0f}"]
        table.append(cells)

    widths = [max(len(columns[i]), *(len(row[i]) for row in table)) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(column.ljust(width) for column, width in zip(columns, widths)))
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print(f"\nlargest difference {worst:.1f} ps over {len(table) - ports} register ends")
    if ports:
        print(f"largest difference {port_worst:.1f} ps over {ports} output ports (the flow counts an output's "
              f"budget from the early clock arrival, sign-off from the late one; not held to the limit)")
    if optimistic:
        fail("the flow reads output ports better than sign-off: " + ", ".join(optimistic))
    if ports:
        print("every output port reads no better in the flow than in sign-off")
    if args.limit is not None and worst > args.limit:
        fail(f"flow and sign-off differ by {worst:.1f} ps, over {args.limit} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends")
    ends.add_argument("--signoff", required=True)
    ends.add_argument("--count", type=int, default=20)
    ends.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--signoff", required=True)
    table.add_argument("--ends", required=True)
    table.add_argument("--spef", action="append", default=[], metavar="NAME=FILE")
    table.add_argument("--limit", type=float, help="largest difference allowed, ps")
    args = parser.parse_args()
    if args.command == "ends":
        write_ends(args)
    else:
        write_table(args)


if __name__ == "__main__":
    main()
