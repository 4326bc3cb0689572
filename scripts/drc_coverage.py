#!/usr/bin/env python3
# ==========================================================================
# drc_coverage.py : records of DRC draws and their window coverage
# ==========================================================================
"""Records sign-off's DRC draws on one GDS and counts the windows they cover.

    drc_coverage.py layout --gds GDS --def DEF --lef LEF... -o runs/drc/layout.txt
    drc_coverage.py record RUN --draw SEED --layout runs/drc/layout.txt -o runs/drc/seed_SEED.txt
    drc_coverage.py count runs/drc [--covered N] [--gds GDS]
"""

import argparse
import hashlib
import json
import math
import re
import sys
from bisect import bisect_left, bisect_right
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

WINDOW_UM = 10.0
CLIP_MARGIN_UM = 0.6
TAP_SHAPES = 64
VERDICTS = ("passed", "failed", "could not run")
SHA = re.compile(r"^[0-9a-f]{64}$")
NUMBER = r"-?\d+(?:\.\d+)?"


class Malformed(Exception):
    pass


class Unfit(Exception):
    pass


def fail(message):
    print(f"drc_coverage: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def write_record(path, header, rows):
    width = max(len(key) for key, _ in rows) + 2
    text = "".join(f"# {line}\n" for line in header)
    text += "".join(f"{key:<{width}}{value}\n" for key, value in rows)
    if path == "-":
        sys.stdout.write(text)
    else:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)


# --------------------------------------------------------------------------
# Window grid
# --------------------------------------------------------------------------
class Grid:
    """The die cut into equal windows of at most 10 um, as sign-off cuts it."""

    def __init__(self, die, columns, rows):
        self.die, self.columns, self.rows = die, columns, rows
        left, bottom, right, top = die
        self.xs = [left + (right - left) * i / columns for i in range(columns + 1)]
        self.ys = [bottom + (top - bottom) * j / rows for j in range(rows + 1)]

    @classmethod
    def of_die(cls, die):
        return cls(die, math.ceil(round(die[2] - die[0], 6) / WINDOW_UM),
                   math.ceil(round(die[3] - die[1], 6) / WINDOW_UM))

    def box(self, window):
        column, row = window
        return self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1]

    def windows(self):
        return [(column, row) for column in range(self.columns) for row in range(self.rows)]

    def at(self, x, y):
        if not (self.xs[0] <= x <= self.xs[-1] and self.ys[0] <= y <= self.ys[-1]):
            return None
        return (min(bisect_right(self.xs, x) - 1, self.columns - 1), min(bisect_right(self.ys, y) - 1, self.rows - 1))

    def __contains__(self, window):
        return 0 <= window[0] < self.columns and 0 <= window[1] < self.rows


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def classify(grid, macros):
    """A window is over a macro when macros cover more than half of its area,
    and takes the name of the macro that covers the most of it."""
    over = {}
    for window in grid.windows():
        box = grid.box(window)
        shares = sorted(((overlap(box, macro["box"]), macro["name"]) for macro in macros), reverse=True)
        covered = sum(share for share, _ in shares)
        over[window] = shares[0][1] if shares and covered > (box[2] - box[0]) * (box[3] - box[1]) / 2 else None
    return over


# --------------------------------------------------------------------------
# Records: a key and its value on each line, comments after #
# --------------------------------------------------------------------------
ONCE, OPTIONAL, MANY = (1, 1), (0, 1), (0, None)
LAYOUT_KEYS = {"record": ONCE, "gds": ONCE, "def": ONCE, "die": ONCE, "grid": ONCE, "macro": MANY}
DRAW_KEYS = {"record": ONCE, "draw": ONCE, "gds": ONCE, "command": ONCE, "verdict": ONCE, "reason": OPTIONAL,
             "time": OPTIONAL, "memory": OPTIONAL, "stock": OPTIONAL, "windows": ONCE, "window": MANY,
             "marker": MANY}


def numbers(text, count, what):
    values = text.split()
    if len(values) != count or not all(re.fullmatch(NUMBER, value) for value in values):
        raise Malformed(f"{what} wants {count} numbers, not '{text}'")
    return [float(value) for value in values]


def read_record(path):
    lines = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            key, _, value = line.partition(" ")
            lines.append((number, key, value.strip()))
    kinds = [value for _, key, value in lines if key == "record"]
    if kinds not in (["layout"], ["draw"]):
        raise Malformed("no single 'record layout' or 'record draw' line")
    keys = LAYOUT_KEYS if kinds == ["layout"] else DRAW_KEYS
    for number, key, value in lines:
        if key not in keys:
            raise Malformed(f"line {number}: unknown key '{key}'")
        if not value:
            raise Malformed(f"line {number}: '{key}' has no value")
    times = Counter(key for _, key, _ in lines)
    for key, (least, most) in keys.items():
        if times[key] < least or most is not None and times[key] > most:
            raise Malformed(f"'{key}' given {times[key]} times")
    single = {key: value for _, key, value in lines if keys[key] != MANY}
    many = [(key, value) for _, key, value in lines if keys[key] == MANY]
    if not SHA.match(single["gds"]):
        raise Malformed(f"gds '{single['gds']}' is not a SHA-256 checksum")
    return (read_layout if kinds == ["layout"] else read_draw)(single, many)


def read_layout(single, many):
    if not SHA.match(single["def"]):
        raise Malformed(f"def '{single['def']}' is not a SHA-256 checksum")
    die = numbers(single["die"], 4, "die")
    columns, rows = (int(value) for value in numbers(single["grid"], 2, "grid"))
    cut = Grid.of_die(die)
    if (columns, rows) != (cut.columns, cut.rows):
        raise Malformed(f"grid {columns} x {rows} is not the die cut into {WINDOW_UM:g} um windows")
    macros = []
    for _, value in many:
        fields = value.split()
        if len(fields) != 6:
            raise Malformed(f"macro wants a name, a master and a box, not '{value}'")
        macros.append({"name": fields[0], "master": fields[1], "box": numbers(" ".join(fields[2:]), 4, "macro box")})
    return {"kind": "layout", "gds": single["gds"], "grid": cut, "macros": macros}


def read_draw(single, many):
    verdict = single["verdict"]
    if verdict not in VERDICTS:
        raise Malformed(f"verdict '{verdict}' is none of {', '.join(VERDICTS)}")
    if verdict != "passed" and "reason" not in single:
        raise Malformed(f"a draw that {verdict} needs its reason")
    if not re.fullmatch(r"signoff|\d+", single["draw"]):
        raise Malformed(f"draw '{single['draw']}' is neither a seed nor signoff")
    windows, uncertain, markers = [], [], []
    for key, value in many:
        if key == "marker":
            fields = value.split()
            if len(fields) != 5:
                raise Malformed(f"marker wants a rule and a box, not '{value}'")
            markers.append((fields[0], numbers(" ".join(fields[1:]), 4, "marker box")))
            continue
        places = [tuple(int(number) for number in numbers(place, 2, "window")) for place in value.split(" or ")]
        if len(places) == 1:
            windows.append(places[0])
        else:
            uncertain.append(places)
    if not re.fullmatch(r"\d+", single["windows"]) or int(single["windows"]) != len(windows) + len(uncertain):
        raise Malformed(f"windows {single['windows']} against {len(windows) + len(uncertain)} window lines")
    if len(set(windows)) != len(windows):
        raise Malformed("a window is listed twice")
    if verdict == "passed" and (markers or not windows):
        raise Malformed("a passed draw needs its windows and has no marker")
    return {"kind": "draw", "draw": single["draw"], "gds": single["gds"], "verdict": verdict,
            "reason": single.get("reason", ""), "windows": windows, "uncertain": uncertain, "markers": markers}


def read_or_fail(path):
    try:
        return read_record(path)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")
    except Malformed as error:
        fail(f"{path}: malformed record: {error}")


# --------------------------------------------------------------------------
# layout: grid of the GDS, macros of the DEF
# --------------------------------------------------------------------------
def block_masters(lefs):
    masters = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                masters[name] = (float(size.group(1)), float(size.group(2)))
    return masters


def placed_macros(def_path, masters):
    text = Path(def_path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        fail(f"{def_path}: no units or components")
    scale = float(units.group(1))
    pattern = re.compile(r"-\s+(\S+)\s+(" + "|".join(map(re.escape, masters)) + r")\s+([^;]*);")
    macros = []
    for name, master, rest in pattern.findall(section.group(1)):
        place = re.search(rf"\+\s+(?:FIXED|PLACED)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\S+)", rest)
        if not place:
            fail(f"{def_path}: macro {name} is not placed")
        width, height = masters[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(place.group(1)) / scale, float(place.group(2)) / scale
        macros.append((name.replace("\\", ""), master, (left, bottom, left + width, bottom + height)))
    return macros


def make_layout(args):
    import klayout.db as db

    masters = block_masters(args.lef)
    if not masters:
        fail("no macro of class BLOCK in the LEF files")
    macros = placed_macros(args.def_file, masters)
    if not macros:
        fail(f"{args.def_file}: no macro placed")

    # Sign-off cuts its windows from the extent of the GDS's top cell
    layout = db.Layout()
    layout.read(args.gds)
    box = layout.top_cell().dbbox()
    grid = Grid.of_die([box.left, box.bottom, box.right, box.top])

    rows = [("record", "layout"), ("gds", sha256(args.gds)), ("def", sha256(args.def_file)),
            ("die", " ".join(f"{value:.3f}" for value in grid.die)), ("grid", f"{grid.columns} {grid.rows}")]
    rows += [("macro", f"{name} {master} " + " ".join(f"{value:.3f}" for value in place))
             for name, master, place in sorted(macros)]
    write_record(args.output, ["Window grid and macros of one GDS, written by scripts/drc_coverage.py layout",
                               f"from {args.gds} and {args.def_file}"], rows)
    over = classify(grid, [{"name": name, "box": place} for name, _, place in macros])
    print(f"{args.output}: {grid.columns} x {grid.rows} windows, "
          f"{sum(1 for name in over.values() if name)} of them over {len(macros)} macros")


# --------------------------------------------------------------------------
# record: one draw's windows and verdict
# --------------------------------------------------------------------------
def place_clip(path, grid):
    """The windows that fit one clip. A clip holds whole every shape whose box
    comes within 0.6 um of its window, and the shapes of one tap cell, so its
    window is the one that the most shape boxes reach."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise Unfit(f"{path}: no shape")

    reach = CLIP_MARGIN_UM + 1e-6
    starts, ends = [x - reach for x in grid.xs[:-1]], [x + reach for x in grid.xs[1:]]
    bottoms, tops = [y - reach for y in grid.ys[:-1]], [y + reach for y in grid.ys[1:]]
    reached = Counter()
    for left, bottom, right, top_edge in boxes:
        for column in range(max(bisect_left(ends, left), 0), min(bisect_right(starts, right), grid.columns)):
            for row in range(max(bisect_left(tops, bottom), 0), min(bisect_right(bottoms, top_edge), grid.rows)):
                reached[column, row] += 1
    most = max(reached.values(), default=0)
    if len(boxes) - most > TAP_SHAPES:
        raise Unfit(f"{path}: {len(boxes) - most} of {len(boxes)} shapes reach no one window, "
                    f"so the clip does not fit the layout record's grid")
    return sorted(window for window, count in reached.items() if count == most)


def exit_reason(status):
    if status == 124:
        return "timed out"
    if status > 128:
        return f"killed by signal {status - 128}"
    return f"signoff exited with {status}"


def drc_verdict(check):
    """(verdict, reason, rules beyond the stock ones) of the report's drc check."""
    if not isinstance(check, dict) or "status" not in check:
        return "could not run", "the report has no drc check", []
    missed = [item for item in check.get("items", []) if item.get("status") != "pass"]
    rules = [item["name"][len("rule/"):] for item in missed if item.get("name", "").startswith("rule/")]
    said = "; ".join(f"{item.get('name')}: {item.get('text', '')}" for item in missed)
    if check["status"] == "pass":
        return "passed", "", []
    if rules:
        return "failed", f"drc {check['status']} on {', '.join(rules)}, beyond the stock rules", rules
    if check["status"] in ("fail", "open") and not any(item.get("status") == "error" for item in missed):
        return "failed", f"drc {check['status']}: {said}", []
    return "could not run", f"drc {check['status']}: {said or '; '.join(check.get('notes', []))}", []


def time_and_memory(path):
    """Wall time and the peak resident size of the largest process, from time -v."""
    if not path or not Path(path).is_file():
        return []
    text = Path(path).read_text()
    rows = []
    clock = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): ([\d:.]+)", text)
    if clock:
        seconds = 0.0
        for part in clock.group(1).split(":"):
            seconds = seconds * 60 + float(part)
        rows.append(("time", f"{seconds / 60:.0f} min"))
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if peak:
        rows.append(("memory", f"{int(peak.group(1)) / 1024 ** 2:.1f} GB peak of its largest process"))
    return rows


def make_record(args):
    layout = read_or_fail(args.layout)
    if layout["kind"] != "layout":
        fail(f"{args.layout} is not a layout record")
    grid = layout["grid"]
    run = Path(args.run)
    report = None
    if (run / "report.json").is_file():
        try:
            report = json.loads((run / "report.json").read_text())
        except ValueError as error:
            report = {"unread": str(error)}

    # The report names the GDS it read; a draw without a report stands on the one it was started on
    layouts = [value for key, value in (report or {}).get("inputs", {}).items() if key.endswith(".gds")]
    if len(layouts) > 1:
        fail(f"{run}/report.json names {len(layouts)} GDS files")
    gds = layouts[0] if layouts else args.gds_sha
    if not gds or not SHA.match(gds):
        fail(f"no GDS checksum in {run}/report.json and none given with --gds-sha")
    if args.gds_sha and gds != args.gds_sha:
        fail(f"{run}/report.json names GDS {gds[:12]}, and the draw was started on {args.gds_sha[:12]}")
    if gds != layout["gds"]:
        fail(f"the draw ran on GDS {gds[:12]}, and {args.layout} is of {layout['gds'][:12]}")

    check = (report or {}).get("checks", {}).get("drc")
    if args.exit and (args.exit == 124 or args.exit > 128 or report is None):
        verdict, reason, rules = "could not run", exit_reason(args.exit), []
    elif report is None:
        verdict, reason, rules = "could not run", "no report", []
    elif "unread" in report:
        verdict, reason, rules = "could not run", f"report.json unread ({report['unread']})", []
    else:
        verdict, reason, rules = drc_verdict(check)

    # Windows
    clips = sorted(run.glob("drc/window*.gds"))
    if not clips and verdict != "could not run":
        verdict, reason, rules = "could not run", f"no window in {run}/drc", []
    try:
        with Pool(args.jobs) as pool:
            places = pool.starmap(place_clip, [(clip, grid) for clip in clips])
    except Unfit as error:
        fail(str(error))
    lines = sorted(tuple(place) for place in places)
    twice = [line for line, times in Counter(lines).items() if times > 1]
    if twice:
        fail(f"{run}: two clips fit window {' or '.join(f'{column} {row}' for column, row in twice[0])}")
    notes = " ".join((check or {}).get("notes", []))
    drawn = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if drawn and int(drawn.group(2)) != grid.columns * grid.rows:
        fail(f"the report counts {drawn.group(2)} windows, {args.layout} {grid.columns * grid.rows}")
    if drawn and int(drawn.group(1)) != len(clips):
        fail(f"the report counts {drawn.group(1)} windows drawn, and {run}/drc holds {len(clips)} clips")

    # Markers of the rules beyond the stock ones
    markers = []
    if rules:
        violations = run / "drc" / "violations.txt"
        if not violations.is_file():
            fail(f"drc failed on {', '.join(rules)} and {violations} is missing")
        markers = [" ".join(line.split()) for line in violations.read_text().splitlines()
                   if line.split()[:1] and line.split()[0] in rules]
        if not markers:
            fail(f"drc failed on {', '.join(rules)}, and {violations} holds no marker of them")

    rows = [("record", "draw"), ("draw", args.draw), ("gds", gds),
            ("command", args.command or f"(the run in {run})"), ("verdict", verdict)]
    rows += [("reason", reason)] if reason else []
    rows += time_and_memory(args.time)
    stock = re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break too", notes)
    rows += [("stock", f"{stock.group(1)} markers in {stock.group(2)} stock rules")] if stock else []
    rows.append(("windows", str(len(lines))))
    rows += [("window", " or ".join(f"{column} {row}" for column, row in line)) for line in lines]
    rows += [("marker", marker) for marker in markers]
    write_record(args.output, [f"DRC draw on one GDS, written by scripts/drc_coverage.py record from {run}"], rows)
    print(f"{args.output}: draw {args.draw} {verdict}{' (' + reason + ')' if reason else ''}, {len(lines)} windows",
          file=sys.stderr if args.output == "-" else sys.stdout)
    return 0 if verdict == "passed" else 1


# --------------------------------------------------------------------------
# count: coverage from the records alone
# --------------------------------------------------------------------------
def draw_name(record):
    return "signoff" if record["draw"] == "signoff" else f"seed {record['draw']}"


def count(args):
    paths = []
    for given in map(Path, args.records):
        paths += sorted(given.glob("*.txt")) if given.is_dir() else [given]
    records = [(path, read_or_fail(path)) for path in paths]
    layouts = [(path, record) for path, record in records if record["kind"] == "layout"]
    if len(layouts) != 1:
        fail(f"{len(layouts)} layout records among {', '.join(args.records)}, and the count needs one")
    layout_path, layout = layouts[0]
    grid, gds = layout["grid"], layout["gds"]
    if args.gds and sha256(args.gds) != gds:
        fail(f"{args.gds} is not the GDS {gds[:12]} of {layout_path}")
    over = classify(grid, layout["macros"])
    macro_total = sum(1 for name in over.values() if name)
    cell_total = len(over) - macro_total

    # Draws of this GDS, the whole run's first, then by seed
    draws = [(path, record) for path, record in records if record["kind"] == "draw"]
    others = [(path, record) for path, record in draws if record["gds"] != gds]
    draws = sorted(((path, record) for path, record in draws if record["gds"] == gds),
                   key=lambda item: (0, 0) if item[1]["draw"] == "signoff" else (1, int(item[1]["draw"])))
    twice = [name for name, times in Counter(record["draw"] for _, record in draws).items() if times > 1]
    if twice:
        fail(f"draws recorded twice on GDS {gds[:12]}: {', '.join(twice)}")
    for path, record in draws:
        places = record["windows"] + [place for places in record["uncertain"] for place in places]
        if any(place not in grid for place in places):
            fail(f"{path}: malformed record: a window lies outside the {grid.columns} x {grid.rows} grid")

    print(f"GDS {gds[:12]}, {grid.columns} x {grid.rows} windows: {cell_total} over standard cells, "
          f"{macro_total} over macros (macros cover over half of the window)")
    print()
    print(f"{'Draw':<10} {'Verdict':<14} {'Windows':>7} {'New':>4} {'Checked':>7} {'Cells':>6} {'Macros':>6}")
    checked, again, markers, uncertain = set(), [], [], 0
    for path, record in draws:
        cells = sum(1 for window in checked if not over[window])
        if record["verdict"] == "could not run":
            again.append(record)
            print(f"{draw_name(record):<10} {record['verdict']:<14} {'-':>7} {'-':>4} {len(checked):>7} "
                  f"{cells:>6} {len(checked) - cells:>6}")
            continue
        new = set(record["windows"]) - checked
        checked |= new
        uncertain += len(record["uncertain"])
        markers += [(record, rule, box) for rule, box in record["markers"]]
        cells = sum(1 for window in checked if not over[window])
        print(f"{draw_name(record):<10} {record['verdict']:<14} {len(record['windows']) + len(record['uncertain']):>7} "
              f"{len(new):>4} {len(checked):>7} {cells:>6} {len(checked) - cells:>6}")
    if len(again) == len(draws):
        fail(f"no draw on GDS {gds[:12]} ran")

    cells = sum(1 for window in checked if not over[window])
    print()
    print(f"coverage: {'at least ' if uncertain else ''}{len(checked)} of {len(over)} windows, "
          f"{cells} of {cell_total} over standard cells, {len(checked) - cells} of {macro_total} over macros")
    if uncertain:
        print(f"note: {uncertain} drawn windows could not be told from a neighbour and are left out")
    for record in again:
        print(f"draw again: {draw_name(record)} could not run ({record['reason']})")
    for path, record in others:
        print(f"not counted: {path}, {draw_name(record)} on GDS {record['gds'][:12]}")

    print()
    print(f"Markers beyond the stock rules: {len(markers) or 'none'}")
    for record, rule, box in markers:
        column, row = grid.at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) or ("-", "-")
        print(f"  {draw_name(record):<10} {rule:<14} {' '.join(f'{value:.3f}' for value in box)}  "
              f"window {column} {row}")

    # Open windows, those over macros first
    open_windows = sorted((window for window in grid.windows() if window not in checked),
                          key=lambda window: (over[window] is None, over[window] or "", window))
    print()
    print(f"Open windows: {len(open_windows)}, {sum(1 for window in open_windows if over[window])} of them over macros")
    print(f"{'col':>4} {'row':>4}  {'box (um)':<35}  over")
    for window in open_windows:
        box = " ".join(f"{value:8.3f}" for value in grid.box(window))
        print(f"{window[0]:>4} {window[1]:>4}  {box}  {over[window] or 'standard cells'}")

    if args.covered is not None and len(checked) != args.covered:
        fail(f"{len(checked)} windows checked, not {args.covered}")
    if markers:
        fail(f"{len(markers)} markers beyond the stock rules")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    actions = parser.add_subparsers(dest="action", required=True)

    layout = actions.add_parser("layout", help="window grid and macros of one GDS")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    layout.add_argument("-o", "--output", required=True)

    record = actions.add_parser("record", help="one draw's windows and verdict")
    record.add_argument("run", help="the draw's sign-off output folder")
    record.add_argument("--draw", required=True, help="the seed, or signoff for a whole run's draw")
    record.add_argument("--layout", required=True, help="the layout record of the GDS")
    record.add_argument("--gds-sha", help="checksum of the GDS the draw was started on")
    record.add_argument("--exit", type=int, help="the draw's exit status")
    record.add_argument("--time", help="the draw's time -v output")
    record.add_argument("--command", help="the draw's command line")
    record.add_argument("--jobs", type=int, default=4)
    record.add_argument("-o", "--output", required=True)

    counting = actions.add_parser("count", help="coverage from the records")
    counting.add_argument("records", nargs="+", help="record files, or folders of them")
    counting.add_argument("--covered", type=int, help="fail unless exactly this many windows were checked")
    counting.add_argument("--gds", help="fail unless this GDS is the layout record's")

    args = parser.parse_args()
    if args.action == "record" and not re.fullmatch(r"signoff|\d+", args.draw):
        fail(f"draw '{args.draw}' is neither a seed nor signoff")
    return {"layout": make_layout, "record": make_record, "count": count}[args.action](args)


if __name__ == "__main__":
    sys.exit(main())
