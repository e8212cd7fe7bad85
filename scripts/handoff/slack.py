#!/usr/bin/env python3
"""Worst setup and hold slack of the hand-off views against sign-off's, by level, mode and corner."""

import argparse
import json
import os
import sys

from common import CORNER_CODES, pairs

MODES = ("func", "shift")


def read_worst(path):
    worst = {}
    with open(path) as file:
        for line in file:
            check, slack, start, end = line.split()
            worst[check] = (float(slack), start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=SIGNOFF_RUN_DIR")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    failures = []
    table = [f"Worst slack, sign-off against the hand-off views (ps, tolerance {arguments.tolerance_ps} ps)",
             f"{'level':<9} {'mode':<6} {'corner':<7} {'setup sign-off':>15} {'hand-off':>11} {'difference':>11}"
             f" {'hold sign-off':>15} {'hand-off':>11} {'difference':>11}"]
    paths = ["", "Worst paths on the hand-off views"]

    for level, signoff in pairs(arguments.signoff).items():
        with open(os.path.join(signoff, "report.json")) as file:
            figures = json.load(file)["figures"]
        for mode in MODES:
            for corner, code in CORNER_CODES.items():
                worst_path = os.path.join(arguments.handoff, level, "readback", f"{mode}_{corner}", "worst.txt")
                if not os.path.isfile(worst_path):
                    failures.append(f"{level} {mode} {code}: no read-back figures in {worst_path}")
                    continue
                worst = read_worst(worst_path)
                row = f"{level:<9} {mode:<6} {code:<7}"
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{code}_ns"
                    if key not in figures or check not in worst:
                        failures.append(f"{level} {mode} {code} {check}: no figure in sign-off's report ({key}) "
                                        f"or in {worst_path}")
                        row += f" {'-':>15} {'-':>11} {'-':>11}"
                        continue
                    signed = figures[key] * 1000
                    handed, start, end = worst[check]
                    difference = handed - signed
                    row += f" {signed:>15.3f} {handed:>11.3f} {difference:>+11.4f}"
                    paths.append(f"  {level} {mode} {code} {check}: {start} -> {end}")
                    if abs(difference) > arguments.tolerance_ps:
                        failures.append(f"{level} {mode} {code} {check}: hand-off {handed:.3f} ps against "
                                        f"sign-off {signed:.3f} ps")
                table.append(row)

    with open(arguments.out, "w") as file:
        file.write("\n".join(table + paths) + "\n")
    print("\n".join(table))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"SLACK FAIL, {len(failures)} differences or missing figures")
        sys.exit(1)
    print("SLACK PASS")


if __name__ == "__main__":
    main()
