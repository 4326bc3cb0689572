#!/usr/bin/env python3
# ==========================================================================
# view_manifest.py : manifest of the hand-off views
# ==========================================================================
"""Write or check the manifest of a set of hand-off views.

Usage: scripts/view_manifest.py write DIR FILE ... --database DB --commit COMMIT
                                --step PATTERN=STEP ... -o MANIFEST
       scripts/view_manifest.py check MANIFEST DIR

The manifest gives each view's name, size, SHA-256 and the step that wrote
it, and the final database and commit that the views come from. check holds
a folder of received views to a manifest and fails on any missing file,
size or checksum that differs, and on a line that it cannot read.
"""

import argparse
import fnmatch
import hashlib
import sys
from pathlib import Path

HEADER = "# file  bytes  sha256  step"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    steps = []
    for entry in args.step:
        pattern, _, step = entry.partition("=")
        if not step:
            print(f"view_manifest: step {entry} has no name")
            return 1
        steps.append((pattern, step))
    folder = Path(args.folder)
    rows = []
    for path in sorted(args.files):
        name = Path(path).name
        match = [step for pattern, step in steps if fnmatch.fnmatch(name, pattern)]
        if not match:
            print(f"view_manifest: no step for {name}")
            return 1
        view = folder / name
        if not view.is_file():
            print(f"view_manifest: {view} is missing")
            return 1
        rows.append(f"{name}  {view.stat().st_size}  {checksum(view)}  {match[0]}")
    lines = [
        "# Written by scripts/view_manifest.py from the views of make views.",
        f"# database {args.database} sha256 {checksum(args.database)}",
        f"# commit {args.commit}",
        "# Tool and version of each step: tools/README.rst",
        HEADER,
    ] + rows
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"view_manifest: {args.output}: {len(rows)} views")
    return 0


def check(args):
    try:
        lines = Path(args.manifest).read_text().splitlines()
    except OSError as error:
        print(f"view_manifest: {args.manifest}: cannot be read ({error})")
        return 1
    folder = Path(args.folder)
    failures = []
    checked = 0
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[1].isdigit() or len(fields[2]) != 64:
            print(f"view_manifest: {args.manifest}: unparsed line: {line}")
            return 1
        name, size, digest = fields[0], int(fields[1]), fields[2]
        view = folder / name
        checked += 1
        if not view.is_file():
            failures.append(f"{name}: missing")
        elif view.stat().st_size != size:
            failures.append(f"{name}: {view.stat().st_size} bytes, manifest {size}")
        elif checksum(view) != digest:
            failures.append(f"{name}: checksum differs from the manifest")
    if not checked:
        print(f"view_manifest: {args.manifest}: no view listed")
        return 1
    for failure in failures:
        print(f"view_manifest: {failure}")
    print(f"view_manifest: {checked - len(failures)} of {checked} views match {args.manifest}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("folder")
    writer.add_argument("files", nargs="+")
    writer.add_argument("--database", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--step", action="append", default=[], metavar="PATTERN=STEP")
    writer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("manifest")
    checker.add_argument("folder")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
