#!/usr/bin/env python3
# ==========================================================================
# without_port.py : netlist copy with one output port taken off
# ==========================================================================
"""Copy a flat netlist with an output port turned into a plain wire.

Usage: tools/equiv/without_port.py NETLIST PORT OUT
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 1
    source, port, target = sys.argv[1:]
    text = Path(source).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"without_port: no module header in {source}", file=sys.stderr)
        return 1
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        print(f"without_port: {port} is no port of {source}", file=sys.stderr)
        return 1
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        print(f"without_port: no output declaration of {port}", file=sys.stderr)
        return 1
    Path(target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
