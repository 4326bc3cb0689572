#!/usr/bin/env python3
# ==========================================================================
# expected.py : expected result streams of testbench scenarios
# ==========================================================================

import argparse
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from wpe_model import Engine          # noqa: E402
from wpe_picture import PICTURES      # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MARKER = 0xF000_0000_0000_0000

FIELD_LIMITS = {
    "job": ((0, 3), (0, 15), (0, 1), (0, 1), (0, 63), (0, 63)),
    "search": ((0, 0xFFFF), (0, 15)),
    "fit": ((0, 0xFFFF), (0, 7), (0, 7)),
}


class ScenarioError(Exception):
    pass


def numbers(words, limits, where):
    if len(words) != len(limits):
        raise ScenarioError(f"{where}: expected {len(limits)} values, found {len(words)}")
    values = []
    for word, (low, high) in zip(words, limits):
        try:
            value = int(word, 0)
        except ValueError:
            raise ScenarioError(f"{where}: {word!r} is not a number") from None
        if not low <= value <= high:
            raise ScenarioError(f"{where}: {value} is outside {low}..{high}")
        values.append(value)
    return values


def expected_stream(text, name="scenario", warn=sys.stderr):
    """Lines of the .exp file for a scenario's text."""
    engine = Engine(warn=warn)
    lines = []
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        where = f"{name}:{number}"

        if command == "picture":
            if len(arguments) != 1 or arguments[0] not in PICTURES:
                raise ScenarioError(f"{where}: picture takes one of {', '.join(PICTURES)}")
            engine.picture = arguments[0]
        elif command == "search":
            engine.set_search(*numbers(arguments, FIELD_LIMITS["search"], where))
        elif command == "fit":
            engine.set_fit(*numbers(arguments, FIELD_LIMITS["fit"], where))
        elif command in ("job", "abort"):
            quadrant, reference, weighted, fit, first, count = numbers(
                arguments, FIELD_LIMITS["job"], where)
            run = engine.run_job if command == "job" else engine.abort_job
            records = run(quadrant, reference, bool(weighted), bool(fit), first, count)
            lines.append(f"{MARKER | len(records):016x}")
            lines += [f"{record:016x}" for record in records]
        elif command == "core_reset":
            engine.core_reset()
        elif command == "ahb_reset":
            engine.ahb_reset()
        elif command == "bench":
            pass
        else:
            raise ScenarioError(f"{where}: unknown command {command!r}")
    return lines


def generate(scenario, folder, warn=sys.stderr):
    lines = expected_stream(scenario.read_text(), scenario.name, warn)
    target = folder / (scenario.stem + ".exp")
    target.write_text("".join(line + "\n" for line in lines))
    return target


def check(cases):
    scenarios = sorted(cases.glob("*.scn"))
    if not scenarios:
        print(f"expected: no scenarios in {cases}", file=sys.stderr)
        return 1
    failures = 0
    with tempfile.TemporaryDirectory() as temporary:
        for scenario in scenarios:
            committed = cases / (scenario.stem + ".exp")
            fresh = generate(scenario, Path(temporary), warn=None)
            if not committed.exists():
                print(f"FAIL {scenario.stem}: no committed .exp")
                failures += 1
            elif committed.read_text() != fresh.read_text():
                print(f"FAIL {scenario.stem}: .exp differs from the model")
                failures += 1
            else:
                print(f"ok   {scenario.stem}")
    for orphan in sorted(cases.glob("*.exp")):
        if not (cases / (orphan.stem + ".scn")).exists():
            print(f"FAIL {orphan.stem}: .exp without a scenario")
            failures += 1
    print(f"{len(scenarios)} scenarios, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="write NAME.exp for every NAME.scn")
    parser.add_argument("names", nargs="*", help="scenario names (default: every one)")
    parser.add_argument("--cases", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()

    try:
        if arguments.check:
            return check(arguments.cases)
        if arguments.names:
            scenarios = [arguments.cases / f"{name}.scn" for name in arguments.names]
        else:
            scenarios = sorted(arguments.cases.glob("*.scn"))
        if not scenarios:
            print(f"expected: no scenarios in {arguments.cases}", file=sys.stderr)
            return 1
        for scenario in scenarios:
            if not scenario.exists():
                print(f"expected: {scenario} not found", file=sys.stderr)
                return 1
            print(generate(scenario, arguments.cases))
    except ScenarioError as error:
        print(f"expected: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
