#!/usr/bin/env python3
# ==========================================================================
# ungated_banks.py : registers with a load enable that kept their multiplexer
# ==========================================================================
"""Lists the banks whose load enable got no clock gate of their own.

    ungated_banks.py REGISTERS.tsv --unit-gates PATTERN.. --except PATTERN..

REGISTERS.tsv is synthesis's register record (source name, fate, instance,
pin, polarity, detail; an instance ending in $_DFFE_ had a load enable).
Each bank is a register name without its bit index.  A bank behind one of
the unit gates kept its multiplexer so that no clock passes two gates; a
bank named by --except kept it on purpose; any other kept it because
synthesis took no enable there.  Prints an RST table, largest bank first,
and the totals.  A record without enable registers fails.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record")
    parser.add_argument("--unit-gates", nargs="+", default=[])
    parser.add_argument("--except", dest="excepted", nargs="+", default=[])
    parser.add_argument("--least", type=int, default=1, help="smallest bank listed by name")
    args = parser.parse_args()

    banks = defaultdict(lambda: [0, ""])
    enables = 0
    try:
        lines = open(args.record).read().splitlines()
    except OSError as error:
        sys.exit(f"ungated_banks: {error}")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 6:
            sys.exit(f"ungated_banks: cannot read {line!r}")
        source, _, instance, _, _, detail = fields[:6]
        if "$_DFFE_" not in instance:
            continue
        enables += 1
        gate = detail.replace("behind the clock gate ", "") if detail.startswith("behind the clock gate") else ""
        if gate and not any(fnmatch.fnmatch(gate, p) for p in args.unit_gates):
            continue
        bank = re.sub(r"(\[\d+\])+$", "", source)
        if gate:
            reason = "behind the unit gate " + gate.rsplit(".u_icg", 1)[0]
        elif any(fnmatch.fnmatch(source, p) for p in args.excepted):
            reason = "kept on purpose (timing-critical enable)"
        else:
            reason = "synthesis took no enable"
        banks[bank][0] += 1
        banks[bank][1] = reason
    if not enables:
        sys.exit(f"ungated_banks: {args.record}: no register with a load enable")

    rows = sorted(banks.items(), key=lambda item: (-item[1][0], item[0]))
    listed = [(name, count, reason) for name, (count, reason) in rows if count >= args.least]
    small = [(count, reason) for name, (count, reason) in rows if count < args.least]
    width = max(len("Bank"), *(len(name) + 4 for name, _, _ in listed)) if listed else 10
    reason_width = max(len("Reason"), *(len(reason) for _, _, reason in listed)) if listed else 10
    rule = f"{'=' * width}  =====  {'=' * reason_width}"
    print(rule)
    print(f"{'Bank':{width}s}  {'Flops':>5s}  Reason")
    print(rule)
    for name, count, reason in listed:
        print(f"{'``' + name + '``':{width}s}  {count:5d}  {reason}")
    if small:
        by_reason = defaultdict(lambda: [0, 0])
        for count, reason in small:
            by_reason[reason][0] += 1
            by_reason[reason][1] += count
        for reason, (number, count) in sorted(by_reason.items()):
            print(f"{f'{number} banks under {args.least}':{width}s}  {count:5d}  {reason}")
    print(rule)
    total = sum(count for count, _ in banks.values())
    print(f"\n{total} of {enables} flops with a load enable in {len(banks)} banks kept their multiplexer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
