#!/usr/bin/env python3
"""Manifest of the hand-off views, after holding them to the layout and sign-off run they come from."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

from common import CORNER_CODES, pairs

CORNERS = tuple(CORNER_CODES)
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_views(level):
    views = [(f"{level}.gds", "GDS, merged as sign-off reads it", "", ""),
             (f"{level}.lef", "LEF abstract", "", ""),
             (f"{level}.v", "netlist of the final layout, no supply pins, no taps or fillers", "", ""),
             (f"{level}.pg.v", "netlist of the final layout with supply pins, taps and fillers", "", "")]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", "Liberty timing model", corner, ""))
        views.append((f"{level}_{corner}.spef", "SPEF of sign-off's extraction", corner, ""))
        for mode in MODES:
            views.append((f"{level}_{mode}_{corner}.sdc", "SDC that sign-off read, rewritten in ps and fF", corner, mode))
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", action="append", required=True, help="NAME=SIGNOFF_RUN_DIR")
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=HANDOFF_DIR")
    parser.add_argument("--results", action="append", required=True, help="NAME=ROUTED_RESULTS_DIR")
    arguments = parser.parse_args()
    levels = pairs(arguments.level)
    results = pairs(arguments.results)
    signoff_runs = pairs(arguments.signoff)
    failures = []

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # Views present and not empty
    rows = []
    hashes = {}
    for level, folder in levels.items():
        for name, kind, corner, mode in expected_views(level):
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                check(False, f"{path} is missing or empty")
                continue
            hashes[(level, name)] = sha256(path)
            rows.append((level, name, kind, corner or "-", mode or "-", os.path.getsize(path), hashes[(level, name)]))
        listed = {name for name, _, _, _ in expected_views(level)}
        strays = sorted(name for name in os.listdir(folder)
                        if os.path.isfile(os.path.join(folder, name)) and name not in listed)
        check(not strays, f"{folder} holds no file beyond the views" + (f": {strays}" if strays else ""))

    # Each level's sign-off run judged this layout and these constraints
    reports = {}
    for level in levels:
        report_path = os.path.join(signoff_runs[level], "report.json")
        with open(report_path) as file:
            reports[level] = json.load(file)
        inputs = reports[level]["inputs"]
        for name in ("6_final.gds", "6_final.def"):
            path = os.path.join(results[level], name)
            check(inputs.get(path) == sha256(path), f"{level}: sign-off read {path} as it is now")
        constraints = f"constraints/{level}.sdc"
        check(inputs.get(constraints) == sha256(constraints), f"{level}: sign-off read {constraints} as committed")
        if (level, f"{level}.gds") in hashes:
            check(hashes[(level, f"{level}.gds")] == inputs.get(os.path.join(results[level], "6_final.gds")),
                  f"{level}: the hand-off GDS is the one sign-off read")

        # Sign-off's parasitics
        for corner in CORNERS:
            name = f"{level}_{corner}.spef"
            source = os.path.join(signoff_runs[level], "parasitics", f"{CORNER_CODES[corner]}.spef")
            if (level, name) in hashes:
                check(os.path.isfile(source) and hashes[(level, name)] == sha256(source),
                      f"{level}/{name}: the same file as sign-off's extraction ({source})")

    # The tile's views that the top was built and signed off on
    top_inputs = reports["sse_top"]["inputs"]
    tile_views = ["sse_tile.lef", "6_final.gds"] + [f"sse_tile_{corner}.lib" for corner in CORNERS]
    for view in tile_views:
        source = os.path.join(arguments.tile_views, view)
        name = "sse_tile.gds" if view == "6_final.gds" else view
        handed = hashes.get(("sse_tile", name))
        check(handed is not None and handed == sha256(source) == top_inputs.get(source),
              f"sse_tile/{name}: the same file as the top's layout reads and its sign-off read ({source})")

    # Commit and run
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        check(False, "the commit can't be read from git")

    with open(arguments.out, "w") as file:
        file.write("Anthracite-SSE hand-off views\n")
        file.write(f"commit {commit}{' with local changes' if changed else ''}\n")
        file.write(f"run {arguments.run}\n")
        for level, report in reports.items():
            file.write(f"sign-off {level}: {report['name']} in {signoff_runs[level]}, {report['verdict']}\n")
        file.write("SPEF files are sign-off's extraction. SDC files are the constraints sign-off read at that "
                   "corner and mode, rewritten in ps and fF with a set_units line; they differ between corners "
                   "only in the register that port delays count from.\n\n")
        file.write(f"{'level':<9} {'file':<24} {'corner':<8} {'mode':<6} {'bytes':>11}  {'sha256':<64}  kind\n")
        for level, name, kind, corner, mode, size, digest in rows:
            file.write(f"{level:<9} {name:<24} {corner:<8} {mode:<6} {size:>11}  {digest}  {kind}\n")
    print(f"wrote {arguments.out}, {len(rows)} views")

    if failures:
        print(f"MANIFEST FAIL, {len(failures)} faults")
        sys.exit(1)
    print("MANIFEST PASS")


if __name__ == "__main__":
    main()
