#!/usr/bin/env python3
"""Reports of the sign-off run and the project checks at the slow and fast corners, gathered for each level."""

import argparse
import glob
import json
import os
import re
import shutil
import sys

from common import CORNER_CODES, pairs

SIGNOFF_CORNERS = {CORNER_CODES[corner]: corner for corner in ("slow", "fast")}
MODES = ("func", "shift")
TIMING_REPORTS = ("setup", "hold", "min_period", "min_pulse_width", "max_slew", "max_capacitance", "max_fanout",
                  "max_skew")

failures = []


def need(path):
    if not os.path.isfile(path):
        failures.append(f"missing {path}")
        return False
    return True


def copy(source, target):
    if need(source):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)


def worst_by_group(report):
    """Worst slack and path of each path group of a timing report, in report order."""
    worst = {}
    start = end = group = None
    for line in open(report):
        if match := re.match(r"Startpoint: (\S+)", line):
            start = match.group(1)
        elif match := re.match(r"Endpoint: (\S+)", line):
            end = match.group(1)
        elif match := re.match(r"Path Group: (.+)", line):
            group = match.group(1).strip()
        elif match := re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line):
            slack = float(match.group(1)) * 1000
            if group not in worst or slack < worst[group][0]:
                worst[group] = (slack, start, end)
    return worst


def items(report, check, prefix=""):
    return [item for item in report["checks"].get(check, {}).get("items", []) if item["name"].startswith(prefix)]


def standard_cell_mw(path):
    power = json.load(open(path))
    return (power["Total"]["total"] - power["Macro"]["total"]) * 1000, power["Macro"]["total"] * 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", action="append", required=True, help="NAME=SIGNOFF_RUN_DIR")
    parser.add_argument("--run", required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--tile-clock", required=True)
    parser.add_argument("--idle-power", required=True)
    parser.add_argument("--idle-power-log", required=True)
    parser.add_argument("--power-corner", action="append", required=True)
    arguments = parser.parse_args()
    signoff_runs = pairs(arguments.signoff)

    for level in ("sse_tile", "sse_top"):
        if level not in signoff_runs:
            failures.append(f"no sign-off run given for {level}")
            continue
        signoff = signoff_runs[level]
        reports = os.path.join(arguments.handoff, level, "reports")
        readback = os.path.join(arguments.handoff, level, "readback")
        os.makedirs(reports, exist_ok=True)
        if not need(os.path.join(signoff, "report.json")):
            continue
        report = json.load(open(os.path.join(signoff, "report.json")))
        figures = report["figures"]
        copy(os.path.join(signoff, "report.json"), os.path.join(reports, "signoff_report.json"))
        lines = [f"{level}, run {arguments.run}, sign-off {report['name']} {report['verdict']}", ""]

        # Setup and hold by mode, corner and path group, from sign-off's reports
        lines.append("Setup and hold by mode, corner and path group (sign-off, ps)")
        for mode in MODES:
            for code in SIGNOFF_CORNERS:
                for kind in TIMING_REPORTS:
                    source = os.path.join(signoff, "timing", mode, code, f"{kind}.rpt")
                    copy(source, os.path.join(reports, "timing", f"{mode}_{code}", f"{kind}.rpt"))
                for kind in ("setup", "hold"):
                    source = os.path.join(signoff, "timing", mode, code, f"{kind}.rpt")
                    if not os.path.isfile(source):
                        continue
                    for group, (slack, start, end) in worst_by_group(source).items():
                        lines.append(f"  {mode:<5} {code} {kind:<5} {group:<11} {slack:8.1f}  {start} -> {end}")

        # Port paths by interface, timed on the hand-off views themselves
        lines += ["", "Port paths by interface on the hand-off views, func mode (ps; setup at SS, hold at FF)"]
        for code, corner in SIGNOFF_CORNERS.items():
            source = os.path.join(readback, f"func_{corner}", "ports.txt")
            if need(source):
                copy(source, os.path.join(reports, "ports", f"func_{code}.txt"))
                lines += [f"  {code}  {line.rstrip()}" for line in open(source)]
        for item in items(report, "clocks", "port_skew/func/"):
            if item["name"].split("/")[2] in SIGNOFF_CORNERS:
                lines.append(f"  {item['name']}: {item['text']}")

        # Clock
        lines += ["", "Clock arrival at the level's registers (sign-off, ps)"]
        for clock in ("core_clk", "fab_clk"):
            for code in SIGNOFF_CORNERS:
                key = f"clock_arrival_{clock}_func_{code}_ns"
                if key in figures:
                    lines.append(f"  {clock} {code} mean {figures[key] * 1000:.1f}")
        if "clock_skew_ns" in figures:
            lines.append(f"  skew at SS {figures['clock_skew_ns'] * 1000:.1f}")
        if level == "sse_tile":
            if need(arguments.tile_clock):
                copy(arguments.tile_clock, os.path.join(reports, "clock_check.log"))
                lines += [f"  {line.rstrip()}" for line in open(arguments.tile_clock)
                          if re.match(r"(insertion|skew|PASS|FAIL)", line)]
        else:
            for log in sorted(glob.glob(os.path.join(arguments.flat_timing, "sse_top-*.log"))):
                copy(log, os.path.join(reports, "flat_timing", os.path.basename(log)))
            flat = os.path.join(arguments.flat_timing, "sse_top-slow-func.log")
            if need(flat):
                lines.append("  through the hierarchy (flat timing at SS):")
                lines += [f"  {line.rstrip()}" for line in open(flat)
                          if re.match(r"(arrival (of|at)|PASS  insertion|FAIL  skew|PASS  skew|macro clock)", line)]

        # Power and the idle ratio
        lines += ["", "Power (mW)"]
        for item in items(report, "power", "total"):
            lines.append(f"  sign-off, whole workload: {item['text']}")
        if level == "sse_top":
            copy(arguments.idle_power_log, os.path.join(reports, "idle_power", "idle_power.log"))
            for corner in arguments.power_corner:
                idle = os.path.join(arguments.idle_power, f"idle.{corner}.json")
                load = os.path.join(arguments.idle_power, f"load.{corner}.json")
                if need(idle) and need(load):
                    copy(idle, os.path.join(reports, "idle_power", os.path.basename(idle)))
                    copy(load, os.path.join(reports, "idle_power", os.path.basename(load)))
                    idle_cells, idle_macros = standard_cell_mw(idle)
                    load_cells, load_macros = standard_cell_mw(load)
                    lines.append(f"  {corner:<7} standard cells: load {load_cells:.3f}, idle {idle_cells:.3f}, "
                                 f"ratio {100 * idle_cells / load_cells:.2f}%; SRAMs (typical view) "
                                 f"{load_macros:.3f} and {idle_macros:.3f}")
        else:
            lines.append("  the idle window is measured on the whole engine, tiles included (see sse_top)")

        # Static IR drop, DRC and LVS
        lines += ["", "Static IR drop, DRC and LVS (sign-off)"]
        for supply in ("VDD", "VSS"):
            copy(os.path.join(signoff, "ir", f"{supply}.log"), os.path.join(reports, "ir", f"{supply}.log"))
        for check in ("ir", "drc", "lvs"):
            if check not in report["checks"]:
                failures.append(f"{level}: sign-off's report has no {check} check")
                continue
            lines.append(f"  {check}: {report['checks'][check]['status']}")
            lines += [f"    {item['name']}: {item['text']}" for item in items(report, check)]
            lines += [f"    note: {note}" for note in report["checks"][check]["notes"]]
        copy(os.path.join(signoff, "drc", "violations.txt"), os.path.join(reports, "drc_markers.txt"))

        summary = os.path.join(reports, "summary.txt")
        with open(summary, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"wrote {summary}")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("REPORTS FAIL")
        sys.exit(1)
    print("REPORTS PASS")


if __name__ == "__main__":
    main()
