#!/usr/bin/env python3
"""Runs the kit's DRC runner in deep mode on a GDS and fails on any marker."""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def kit_runner():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RuntimeError("PDK_ROOT is not set")
    runner = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not runner.is_file():
        raise RuntimeError(f"the kit's DRC runner is missing: {runner}")
    return runner


def count_markers(database):
    root = ElementTree.parse(database).getroot()
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{database}: no items section")
    counts = {}
    for item in items.findall("item"):
        category = item.findtext("category", default="").strip().strip("'")
        if not category:
            raise RuntimeError(f"{database}: a marker without a category")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--parts", type=int, default=8)
    parser.add_argument("--table", action="append", default=[])
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", sys.executable))
    args = parser.parse_args()

    run_dir = Path(args.run_dir)
    if run_dir.exists():
        for old in run_dir.glob("*"):
            if old.is_file():
                old.unlink()
    run_dir.mkdir(parents=True, exist_ok=True)

    # RUN
    # Deep (hierarchical) mode, the kit runner's default, with the main and
    # the extra rules; density and antennas are left out as in sign-off.
    command = [args.python, str(kit_runner()), "--path", args.gds, "--topcell", args.topcell,
               "--run_dir", str(run_dir), "--mp", str(args.parts), "--run_mode", "deep", "--no_density"]
    for table in args.table:
        command += ["--table", table]
    with open(run_dir / "runner.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    # MARKERS
    databases = sorted(run_dir.glob("*.lyrdb"))
    if not databases:
        print(f"top_drc_deep: FAIL, no results database in {run_dir}")
        return 1
    totals = {}
    for database in databases:
        for category, count in count_markers(database).items():
            totals[category] = totals.get(category, 0) + count
    for category in sorted(totals):
        print(f"  {category:24s} {totals[category]}")
    markers = sum(totals.values())
    # The runner exits with 1 when it finds markers; any other failure
    # without markers is a run that did not finish.
    passed = markers == 0 and status == 0
    reason = f", the kit's runner exited with {status}" if status != 0 and markers == 0 else ""
    rules = f"tables {', '.join(args.table)} only" if args.table else "main and extra rules, no density or antenna rules"
    print(f"top_drc_deep: {'PASS' if passed else 'FAIL'}, {markers} markers in {len(databases)} results databases"
          f"{reason} ({args.gds}, deep mode, {rules})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
