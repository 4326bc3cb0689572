#!/usr/bin/env python3
# ==========================================================================
# check_targets.py : layout targets that sign-off does not judge
# ==========================================================================
"""Hold the final layout to the targets that sign-off does not judge.

Usage: scripts/check_targets.py FINAL_DEF REPORT_JSON --floorplan CHECK
           [--utilization 52] [--aspect 1.25] [--max-skew 60] [--max-latency 400]
           [--port-distance 94]

Skew and insertion delay are sign-off's own figures, in ps; port distances
are Manhattan, in um, from the pin to each register that the port reaches
through buffers alone.  A file that can't be read, or a missing figure,
fails.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def  # noqa: E402

REPEATERS = ("BUF", "INV", "HB")
REGISTERS = ("SDF", "DFF")
BOUNDARY_PORTS = ("rc_", "res_", "ahb_")
OUTPUT_PINS = ("Y", "Q", "QN")


class Rules:
    def __init__(self):
        self.failed = 0

    def check(self, ok, rule, detail):
        print(f"{'pass' if ok else 'FAIL'}  {rule}: {detail}")
        self.failed += not ok


def port_registers(design):
    """{port: [(register, distance um)]}: forward from an input and back
    from an output, through buffers and inverters alone."""
    net_pins = {name: net["pins"] for name, net in design["nets"].items()}
    inst_pins = defaultdict(dict)
    for name, pins in net_pins.items():
        for inst, pin in pins:
            inst_pins[inst][pin] = name

    found = {}
    for port, info in design["pins"].items():
        if info["use"] in ("POWER", "GROUND") or not port.startswith(BOUNDARY_PORTS) or info["x"] is None:
            continue
        registers = []
        pending = [info["net"]]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for inst, pin in net_pins.get(net, []):
                if inst == "PIN":
                    continue
                master = design["components"].get(inst, {}).get("master", "")
                driving = pin in OUTPUT_PINS
                if driving != (info["direction"] == "OUTPUT"):
                    continue
                if master.startswith(REPEATERS):
                    other = inst_pins[inst].get("A" if driving else "Y")
                    if other and other not in seen:
                        seen.add(other)
                        pending.append(other)
                elif master.startswith(REGISTERS):
                    component = design["components"][inst]
                    distance = abs(component["x"] - info["x"]) + abs(component["y"] - info["y"])
                    registers.append((inst, distance))
        found[port] = registers
    return found


def add_directions(design, text):
    """Port directions, which the floorplan reader leaves out."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for name, direction in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\S+)", section.group(1)):
        design["pins"][name]["direction"] = direction
    for name, pin in design["pins"].items():
        pin.setdefault("direction", "INPUT")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("final_def")
    parser.add_argument("report")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--aspect", type=float, default=1.25)
    parser.add_argument("--max-skew", type=float, default=60.0)
    parser.add_argument("--max-latency", type=float, default=400.0)
    parser.add_argument("--port-distance", type=float, default=94.0)
    args = parser.parse_args()

    try:
        final = read_def(args.final_def)
        add_directions(final, Path(args.final_def).read_text())
        report = json.loads(Path(args.report).read_text())
        floorplan_text = Path(args.floorplan).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_targets: cannot read the inputs ({error})")
        return 1
    rules = Rules()

    # Start utilization, from the floorplan's own check
    start = None
    for line in floorplan_text.splitlines():
        if "utilization" in line and "%" in line:
            start = float(line.split("utilization")[1].split("%")[0])
    if start is None:
        print(f"check_targets: {args.floorplan} gives no utilization")
        return 1
    rules.check(abs(start - args.utilization) <= 1.0, "utilization at the floorplan",
                f"{start:.2f} % against {args.utilization} %")

    # Outline
    rows = final["rows"]
    if not rows:
        print(f"check_targets: {args.final_def} has no rows")
        return 1
    core_width = max(r[2] for r in rows) - min(r[0] for r in rows)
    row_height = min(r[1] for r in rows if r[1] > min(s[1] for s in rows)) - min(r[1] for r in rows)
    core_height = max(r[1] for r in rows) + row_height - min(r[1] for r in rows)
    aspect = core_width / core_height
    rules.check(abs(aspect / args.aspect - 1) <= 0.01, "core aspect ratio",
                f"{core_width:.2f} x {core_height:.2f} um is {aspect:.3f}:1")

    # Clock tree, as sign-off measured it
    figures = report.get("figures", {})
    for key, limit, rule in (("clock_skew_ns", args.max_skew, "clock skew"),
                             ("clock_latency_ns", args.max_latency, "clock insertion delay")):
        if key not in figures:
            print(f"check_targets: {args.report} has no figure {key}")
            return 1
        value = 1000 * float(figures[key])
        rules.check(value <= limit, rule, f"{value:.1f} ps against {limit:.0f} ps")

    # Registers at the ports
    reached = port_registers(final)
    worst = sorted(((max(d for _, d in regs), port, max(regs, key=lambda r: r[1])[0])
                    for port, regs in reached.items() if regs), reverse=True)
    if not worst:
        print(f"check_targets: no port reaches a register in {args.final_def}")
        return 1
    far = [item for item in worst if item[0] > args.port_distance]
    detail = f"{len(reached)} ports, farthest {worst[0][1]} to {worst[0][2]} at {worst[0][0]:.1f} um"
    if far:
        detail += f"; {len(far)} over {args.port_distance:.0f} um, such as " + \
                  ", ".join(f"{port} {distance:.1f}" for distance, port, _ in far[:5])
    rules.check(not far, "port registers near their ports", detail)

    return 1 if rules.failed else 0


if __name__ == "__main__":
    sys.exit(main())
