#!/usr/bin/env python3
# ==========================================================================
# eco_design.py : design description of a patched copy
# ==========================================================================
"""Write the design description of a patched copy of the sources.

RTL and bench files are taken from the copy, and each extra case runs from
the copy's own case folder.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design.json of the repository")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--case", action="append", default=[], help="case added by the patch")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = Path(args.copy)

    def moved(path):
        target = copy / path
        if not target.exists():
            sys.exit(f"eco_design: {target} is missing from the copy")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    cases = str(copy / "tests" / "cases")
    for name in args.case:
        if not (copy / "tests" / "cases" / f"{name}.scn").exists():
            sys.exit(f"eco_design: case {name} is missing from the copy")
        bench["plusargs"].append(f"+case={name} +cases={cases}")
    bench["data"] = bench["data"] + [cases]
    if len(bench["plusargs"]) > 12:
        sys.exit("eco_design: more than twelve bench runs")

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {args.output}, {len(design['files'])} sources, {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
