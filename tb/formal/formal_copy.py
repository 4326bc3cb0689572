#!/usr/bin/env python3
# ==========================================================================
# formal_copy.py : RTL copies for the formal proofs
# ==========================================================================
"""Copy the RTL of design.json into a folder, in the form the property
checker reads, with one variant's edit applied."""

import argparse
import json
import re
import sys
from pathlib import Path

# --------------------------------------------------------------------------
# Form for the property checker
# --------------------------------------------------------------------------
# The checker takes every flop onto the one formal clock, so a gated clock
# would tick in every cycle. Each gate is therefore turned into the clock
# enable it stands for (the gate's enable or its test pin, sampled at the
# rising edge). The RTL's own concurrent checks use SVA that the reader
# does not take, and are dropped from the copies.
CHECK = re.compile(r"^[ \t]*\w+\s*:\s*assert property\b.*?\);[ \t]*\n", re.M | re.S)

CHECK_COUNTS = {
    "wpe_current_buf.sv":  1,
    "wpe_sad.sv":          3,
    "wpe_search_ctrl.sv":  5,
    "wpe_vector_store.sv": 1,
    "wpe_window.sv":       2,
}

DATA_ENABLE = "rst | ctrl_busy | sad_busy | scan_en"

GATES = {
    "wpe_fit.sv": [
        ("always_ff @(posedge fit_clk) begin",
         "always_ff @(posedge clk) if (clock_enable | scan_en) begin", 8),
    ],
    "wpe_aligner.sv": [
        ("  input  logic         clk,\n",
         "  input  logic         clk,\n  input  logic         enable,\n", 1),
        ("always_ff @(posedge clk) begin",
         "always_ff @(posedge clk) if (enable) begin", 2),
    ],
    "wpe_sad.sv": [
        ("  input  logic         data_clk,\n",
         "  input  logic         data_clk,\n  input  logic         data_enable,\n", 1),
        ("always_ff @(posedge data_clk) begin",
         "always_ff @(posedge clk) if (data_enable) begin", 3),
    ],
    "wpe_search_core.sv": [
        ("    .clk          (data_clk),\n",
         "    .clk          (clk),\n    .enable       (" + DATA_ENABLE + "),\n", 1),
        ("    .data_clk         (data_clk),\n",
         "    .data_clk         (data_clk),\n    .data_enable      (" + DATA_ENABLE + "),\n", 1),
    ],
}

# --------------------------------------------------------------------------
# Variants
# --------------------------------------------------------------------------
# Each edit is (file, old text, new text), and the old text must occur
# exactly once.
VARIANTS = {
    "design": [],

    # Sign-off mutant: the reset of the clamp flags removed
    "fit_mutant": [
        ("wpe_fit.sv",
         "        result_clamped[lane] <= 1'b0;\n",
         ""),
    ],

    # A reset that leaves the record valid, so a record leaves before any
    # lane has been solved
    "fit_broken": [
        ("wpe_fit.sv",
         "      record_valid    <= 1'b0;\n",
         ""),
    ],

    # Sign-off mutant: the better-result term of the plan-ready condition
    # inverted
    "plan_mutant": [
        ("wpe_search_ctrl.sv",
         "&& result_better && result_candidate != last_live))) begin",
         "&& result_better && result_candidate == last_live))) begin"),
    ],

    # Candidates of four reads instead of eight, so a better result can come
    # while plan B is still at work
    "plan_broken": [
        ("wpe_search_ctrl.sv",
         "assign advance      = drop | (search_send & (effective_patch == 3'd7));",
         "assign advance      = drop | (search_send & (effective_patch == 3'd3));"),
        ("wpe_search_ctrl.sv",
         "tag_next.last        = effective_patch == 3'd7;",
         "tag_next.last        = effective_patch == 3'd3;"),
    ],
}


def replace(text, old, new, count, where):
    found = text.count(old)
    if found != count:
        sys.exit(f"formal_copy: {where}: expected {count} of {old.strip()!r}, found {found}")
    return text.replace(old, new)


def formal_form(name, text):
    checks = len(CHECK.findall(text))
    if checks != CHECK_COUNTS.get(name, 0):
        sys.exit(f"formal_copy: {name}: expected {CHECK_COUNTS.get(name, 0)} checks, found {checks}")
    text = CHECK.sub("", text)
    if "assert property" in text:
        sys.exit(f"formal_copy: {name}: a check is left")
    for old, new, count in GATES.get(name, []):
        text = replace(text, old, new, count, name)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("out", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    args = parser.parse_args()

    root = args.design.parent
    files = [root / name for name in json.loads(args.design.read_text())["files"]]
    texts = {path.name: formal_form(path.name, path.read_text()) for path in files}

    for name, old, new in VARIANTS[args.variant]:
        texts[name] = replace(texts[name], old, new, 1, f"{args.variant}, {name}")

    args.out.mkdir(parents=True, exist_ok=True)
    for path in files:
        (args.out / path.name).write_text(texts[path.name])
    (args.out / "files.txt").write_text("".join(path.name + "\n" for path in files))


if __name__ == "__main__":
    main()
