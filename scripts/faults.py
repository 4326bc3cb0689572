#!/usr/bin/env python3
# ==========================================================================
# faults.py : one-line RTL faults that named bench cases must catch
# ==========================================================================
"""Builds copies of the RTL with one line changed, runs the block's bench
on them and judges the runs.

    faults.py names FAULTS                   the faults' names
    faults.py copy FAULTS NAME --out DIR     DIR/files.f and the changed file
    faults.py copy FAULTS --design --out DIR DIR/files.f of the design itself
    faults.py run FAULTS --dir DIR --period NS [--period NS] --limit S
    faults.py judge FAULTS --dir DIR --period NS [--period NS]

FAULTS holds one fault a line, fields separated by tabs: name, file, line,
case, the line's text and its text with the fault (both without their
indentation).  A copy fails unless the line holds exactly that text.

run starts DIR/design/obj/bench and DIR/NAME/obj/bench with each fault's case
at each core period, writes DIR/RUN/CASE_PERIOD.log with the bench's exit
status as its last line, then judges.  judge reads those logs alone.  The
design passes a run on its BENCH PASS line, no BENCH FAIL line and exit 0.  A
fault is caught on a BENCH FAIL line.  A run that timed out, or ended with
neither line, is a miss on both sides: it decides nothing.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIELDS = ("name", "file", "line", "case", "old", "new")


class FaultError(Exception):
    pass


def read_faults(path):
    faults = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise FaultError(f"{path}: {error}") from None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != len(FIELDS):
            raise FaultError(f"{path}:{number}: {len(words)} fields, {len(FIELDS)} expected")
        fault = dict(zip(FIELDS, words))
        if not fault["line"].isdigit() or int(fault["line"]) < 1:
            raise FaultError(f"{path}:{number}: line {fault['line']!r} is not a line number")
        fault["line"] = int(fault["line"])
        if fault["name"] == "design" or not fault["name"].replace("_", "").isalnum():
            raise FaultError(f"{path}:{number}: bad fault name {fault['name']!r}")
        if fault["old"] == fault["new"]:
            raise FaultError(f"{path}:{number}: the fault changes nothing")
        if any(f["name"] == fault["name"] for f in faults):
            raise FaultError(f"{path}:{number}: fault {fault['name']} given twice")
        faults.append(fault)
    if not faults:
        raise FaultError(f"{path}: no fault")
    return faults


def design_files():
    return json.loads((ROOT / "design.json").read_text())["files"]


def copy(faults, name, out):
    out.mkdir(parents=True, exist_ok=True)
    files = design_files()
    if name is not None:
        matches = [f for f in faults if f["name"] == name]
        if not matches:
            raise FaultError(f"no fault named {name}")
        fault = matches[0]
        if fault["file"] not in files:
            raise FaultError(f"{name}: {fault['file']} is not a file of the design")
        source = (ROOT / fault["file"]).read_text().split("\n")
        index = fault["line"] - 1
        if index >= len(source) or source[index].strip() != fault["old"]:
            found = source[index].strip() if index < len(source) else "(past the end)"
            raise FaultError(f"{name}: {fault['file']} line {fault['line']} reads {found!r}, "
                             f"not {fault['old']!r}")
        indent = source[index][:len(source[index]) - len(source[index].lstrip())]
        source[index] = indent + fault["new"]
        changed = out / Path(fault["file"]).name
        changed.write_text("\n".join(source))
        files = [str(changed) if f == fault["file"] else str(ROOT / f) for f in files]
    else:
        files = [str(ROOT / f) for f in files]
    (out / "files.f").write_text("\n".join(files) + "\n")


def log_name(case, period):
    return f"{case}_{period}.log"


def run_bench(binary, case, period, limit, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([str(binary), "+verilator+seed+1", f"+case={case}",
                                     f"+period_ns={period}", f"+cases={ROOT / 'tests' / 'cases'}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=limit,
                                    cwd=ROOT).returncode
            handle.write(f"exit {status}\n")
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {limit} s\n")


def outcome(log):
    """'pass', 'fail: MESSAGE' or 'none: REASON' for one run's log."""
    try:
        lines = Path(log).read_text().splitlines()
    except OSError:
        return "none: no log"
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = any(line.startswith("BENCH PASS") for line in lines)
    last = lines[-1] if lines else ""
    if last.startswith("timed out"):
        return "none: " + last
    if not last.startswith("exit "):
        return "none: no exit status"
    if failed:
        return "fail: " + failed[0]
    if passed and last == "exit 0":
        return "pass"
    return f"none: no bench verdict, {last}"


def judge(faults, folder, periods):
    misses = 0
    for fault in faults:
        for period in periods:
            design = outcome(folder / "design" / log_name(fault["case"], period))
            changed = outcome(folder / fault["name"] / log_name(fault["case"], period))
            design_ok = design == "pass"
            caught = changed.startswith("fail: ")
            verdict = "caught" if design_ok and caught else "MISS"
            misses += verdict == "MISS"
            print(f"{verdict:6s} {fault['name']} ({fault['file']} line {fault['line']}) "
                  f"case={fault['case']} at {period} ns")
            print(f"         design: {design}")
            print(f"         fault:  {changed}")
    runs = len(faults) * len(periods)
    print(f"faults: {runs - misses} of {runs} runs caught, {misses} missed")
    return misses == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("command", choices=("names", "copy", "run", "judge"))
    parser.add_argument("faults")
    parser.add_argument("name", nargs="?")
    parser.add_argument("--design", action="store_true")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--dir", type=Path)
    parser.add_argument("--period", action="append", default=[])
    parser.add_argument("--limit", type=float, default=40)
    arguments = parser.parse_args()
    try:
        faults = read_faults(arguments.faults)
        if arguments.command == "names":
            print(" ".join(f["name"] for f in faults))
            return 0
        if arguments.command == "copy":
            if arguments.out is None or (arguments.name is None) != arguments.design:
                raise FaultError("copy takes a fault's name or --design, and --out")
            copy(faults, arguments.name, arguments.out)
            return 0
        if arguments.dir is None or not arguments.period:
            raise FaultError(f"{arguments.command} takes --dir and at least one --period")
        if arguments.command == "run":
            for fault in faults:
                for run in ("design", fault["name"]):
                    binary = arguments.dir / run / "obj" / "bench"
                    if not binary.exists():
                        raise FaultError(f"{binary} not built")
                    for period in arguments.period:
                        run_bench(binary, fault["case"], period, arguments.limit,
                                  arguments.dir / run / log_name(fault["case"], period))
        return 0 if judge(faults, arguments.dir, arguments.period) else 1
    except FaultError as error:
        print(f"faults: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
