#!/usr/bin/env python3
# ==========================================================================
# parent_netlist.py : parent module with one instance of the block
# ==========================================================================
"""Writes a parent module whose ports are the block's, each wired straight
to one instance of the block, from the block's LEF abstract.
"""

import argparse
import re
import sys


def fail(message):
    print(f"parent_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def lef_pins(path, macro):
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                inside = words[1] == macro
            elif inside and words[0] == "PIN":
                current = [words[1], None, None]
            elif inside and current and words[0] == "DIRECTION":
                current[1] = words[1].lower()
            elif inside and current and words[0] == "USE":
                current[2] = words[1].upper()
            elif inside and current and words[0] == "END" and len(words) > 1 and words[1] == current[0]:
                pins.append(tuple(current))
                current = None
    if not pins:
        fail(f"{path}: no pins of {macro}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--block", required=True)
    parser.add_argument("--parent", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    buses = {}
    for name, direction, use in lef_pins(args.lef, args.block):
        if use in ("POWER", "GROUND"):
            continue
        if direction not in ("input", "output"):
            fail(f"pin {name} has direction {direction}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if entry[0] != direction:
            fail(f"bus {base} has pins of both directions")
        if bit is not None:
            entry[1].add(bit)

    lines = [f"// written by scripts/parent_netlist.py from {args.lef.split('/')[-1]}",
             f"module {args.parent} ("]
    lines.append(",\n".join(f"  {base}" for base in sorted(buses)))
    lines.append(");")
    for base in sorted(buses):
        direction, bits = buses[base]
        if bits:
            if bits != set(range(max(bits) + 1)):
                fail(f"bus {base} has gaps")
            lines.append(f"  {direction} [{max(bits)}:0] {base};")
        else:
            lines.append(f"  {direction} {base};")
    lines.append(f"  {args.block} u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"parent_netlist: {args.out}, {len(buses)} ports and buses")


if __name__ == "__main__":
    main()
