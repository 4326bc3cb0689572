#!/usr/bin/env python3
# ==========================================================================
# setup_tech.py : technology and library views from the ASAP7 kit
# ==========================================================================
"""Build the flow's technology and library views under build/tech/.

Usage: flow/setup_tech.py [--out build/tech]
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

# --------------------------------------------------------------------------
# Kit selection
# --------------------------------------------------------------------------
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
FLAVOURS = {"RVT": "R", "LVT": "L"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"]

# Corner conditions of the kit, for reports and the timing scripts
CONDITIONS = {
    "SS": {"voltage": 0.63, "temperature": 100},
    "TT": {"voltage": 0.70, "temperature": 25},
    "FF": {"voltage": 0.77, "temperature": 0},
}

# Cells kept out of synthesis and repair.  Flops without a scan twin go, so
# that every register can be swapped for an SDFH or SDFL cell after the
# floorplan, and synthesis maps no scan cell itself.  The pin-dense xp cells
# go as in the kit's own flow, but the hold buffers HBxp67 are freed again
# for layout.
DONT_USE_COMMON = [
    "DFFHQx4_ASAP7_75t_*",
    "DFFLQx4_ASAP7_75t_*",
    "DFFASRHQNx1_ASAP7_75t_*",
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
]
DONT_USE_SYNTH = DONT_USE_COMMON + ["SDF*"]
# Layout may size the clock gates within the plain ICGx1 to ICGx5 of RVT and
# LVT; the larger DC forms stay out.
DONT_USE_LAYOUT = DONT_USE_COMMON + ["ICG*DC_ASAP7*"]
HOLD_CELLS = ["HB1xp67_ASAP7_75t_*", "HB2xp67_ASAP7_75t_*",
              "HB3xp67_ASAP7_75t_*", "HB4xp67_ASAP7_75t_*"]


def fail(message):
    print(f"setup_tech: {message}", file=sys.stderr)
    sys.exit(1)


def one_file(folder, pattern):
    # The kit keeps some older names as links to newer files
    found = {}
    for path in sorted(folder.iterdir()):
        if re.fullmatch(pattern, path.name):
            found.setdefault(path.resolve(), path.resolve())
    matches = list(found.values())
    if len(matches) != 1:
        fail(f"expected one file for {pattern} in {folder}, found {len(matches)}")
    return matches[0]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    gds_dir = platform / "gds"
    for folder in (platform, lib_dir, lef_dir, gds_dir):
        if not folder.is_dir():
            fail(f"missing kit folder {folder}")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for sub in ("lib", "lef", "gds", "rc"):
        (out / sub).mkdir(parents=True)

    sources = {}
    views = {"lib": {}, "macro_lib": [], "cell_lef": [], "macro_lef": [], "gds": []}

    def take(source, target):
        shutil.copyfile(source, target)
        sources[str(target.relative_to(out))] = {"from": str(source), "sha256": digest(target)}
        return target

    # ----------------------------------------------------------------------
    # Liberty, RVT and LVT only
    # ----------------------------------------------------------------------
    for corner in CORNERS:
        corner_dir = out / "lib" / corner
        corner_dir.mkdir()
        files = []
        for flavour in FLAVOURS:
            for group in GROUPS:
                pattern = rf"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?"
                source = one_file(lib_dir, pattern)
                files.append(take(source, corner_dir / source.name))
        views["lib"][corner] = [str(f) for f in files]

    macro_lib_dir = out / "lib" / "macros"
    macro_lib_dir.mkdir()
    for macro in MACROS:
        target = take(lib_dir / f"{macro}.lib", macro_lib_dir / f"{macro}.lib")
        views["macro_lib"].append(str(target))

    # ----------------------------------------------------------------------
    # LEF, GDS and parasitics
    # ----------------------------------------------------------------------
    views["tech_lef"] = str(take(one_file(lef_dir, r"asap7_tech_1x_\d+\.lef"),
                                 out / "lef" / "asap7_tech.lef"))
    for flavour, tag in FLAVOURS.items():
        source = one_file(lef_dir, rf"asap7sc7p5t_28_{tag}_1x_\d+a?\.lef")
        views["cell_lef"].append(str(take(source, out / "lef" / f"cells_{flavour}.lef")))
        source = one_file(gds_dir, rf"asap7sc7p5t_28_{tag}_\d+a?\.gds")
        views["gds"].append(str(take(source, out / "gds" / f"cells_{flavour}.gds")))
    for macro in MACROS:
        views["macro_lef"].append(str(take(lef_dir / f"{macro}.lef", out / "lef" / f"{macro}.lef")))

    views["set_rc"] = str(take(platform / "setRC.tcl", out / "rc" / "setRC.tcl"))
    views["rcx_rules"] = str(take(platform / "rcx_patterns.rules", out / "rc" / "rcx_patterns.rules"))
    views["tracks"] = str(take(platform / "openRoad" / "make_tracks.tcl", out / "rc" / "make_tracks.tcl"))
    views["klayout_tech"] = str(take(platform / "KLayout" / "asap7.lyt", out / "rc" / "asap7.lyt"))

    # ----------------------------------------------------------------------
    # Guards
    # ----------------------------------------------------------------------
    for name in sources:
        if "SLVT" in name or re.search(r"_SL[._]", name):
            fail(f"an SLVT view was selected: {name}")
    for pattern in DONT_USE_SYNTH + DONT_USE_LAYOUT:
        if pattern.endswith("_SL") or "SLVT" in pattern:
            fail(f"dont-use list names SLVT cells: {pattern}")

    (out / "dont_use_synth.txt").write_text("\n".join(DONT_USE_SYNTH) + "\n")
    (out / "dont_use_layout.txt").write_text("\n".join(DONT_USE_LAYOUT) + "\n")
    (out / "hold_cells.txt").write_text("\n".join(HOLD_CELLS) + "\n")

    # ----------------------------------------------------------------------
    # Views for Tcl and make
    # ----------------------------------------------------------------------
    absolute = lambda items: " ".join(str(Path(i).resolve()) for i in items)
    lines = ["# written by flow/setup_tech.py", ""]
    lines.append(f"set tech(lef)          {{{absolute([views['tech_lef']])}}}")
    lines.append(f"set tech(cell_lef)     {{{absolute(views['cell_lef'])}}}")
    lines.append(f"set tech(macro_lef)    {{{absolute(views['macro_lef'])}}}")
    lines.append(f"set tech(macro_lib)    {{{absolute(views['macro_lib'])}}}")
    lines.append(f"set tech(gds)          {{{absolute(views['gds'])}}}")
    for corner in CORNERS:
        lines.append(f"set tech(lib,{corner})       {{{absolute(views['lib'][corner])}}}")
        conditions = CONDITIONS[corner]
        lines.append(f"set tech(voltage,{corner})   {conditions['voltage']}")
    lines.append(f"set tech(set_rc)       {{{absolute([views['set_rc']])}}}")
    lines.append(f"set tech(rcx_rules)    {{{absolute([views['rcx_rules']])}}}")
    lines.append(f"set tech(tracks)       {{{absolute([views['tracks']])}}}")
    lines.append(f"set tech(dont_use)     {{{' '.join(DONT_USE_LAYOUT)}}}")
    lines.append(f"set tech(hold_cells)   {{{' '.join(HOLD_CELLS)}}}")
    lines.append("set tech(site)         asap7sc7p5t")
    lines.append("set tech(tap_cell)     TAPCELL_ASAP7_75t_R")
    lines.append("set tech(macros)       {" + " ".join(MACROS) + "}")
    (out / "views.tcl").write_text("\n".join(lines) + "\n")

    make = ["# written by flow/setup_tech.py", ""]
    make.append(f"TECH_LEF       := {absolute([views['tech_lef']])}")
    make.append(f"CELL_LEFS      := {absolute(views['cell_lef'])}")
    make.append(f"MACRO_LEFS     := {absolute(views['macro_lef'])}")
    make.append(f"MACRO_LIBS     := {absolute(views['macro_lib'])}")
    make.append(f"CELL_GDS       := {absolute(views['gds'])}")
    for corner in CORNERS:
        make.append(f"LIBS_{corner}        := {absolute(views['lib'][corner])}")
    (out / "views.mk").write_text("\n".join(make) + "\n")

    manifest = {"platform": str(platform), "conditions": CONDITIONS, "files": sources}
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"setup_tech: {len(sources)} views in {out}")


if __name__ == "__main__":
    main()
