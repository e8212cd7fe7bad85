#!/usr/bin/env python3
"""Reports of the sign-off run and the project checks at the slow and fast corners, gathered for each level,
and the grade's figures for the integration notes."""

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


def minimum_periods(path):
    """The minimum_period constraints on core_clk of a Liberty view, in ps."""
    text = open(path).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        failures.append(f"{path} does not give its time in ps")
        return []
    periods = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        if depth != 0:
            failures.append(f"{path}: a timing group at byte {match.start()} is not closed")
            return []
        group = text[match.end():end]
        if re.search(r"timing_type\s*:\s*minimum_period\s*;", group) \
                and re.search(r'related_pin\s*:\s*"?core_clk"?\s*;', group):
            periods += [float(value) for value in re.findall(r'values\s*\(\s*"([-\d.]+)"\s*\)', group)]
    return periods


def integration(arguments, signoff_runs):
    """The figures that the integration notes give, for one grade."""
    lines = [f"Anthracite-SSE {arguments.grade}, core_clk {arguments.period_ps:g} ps, run {arguments.run}", ""]

    def judged(condition, text, what):
        if not condition:
            failures.append(f"{what}, {' '.join(text.split())}")
        return f"{text}  {'PASS' if condition else 'FAIL'}"

    # Periods
    lines.append("core_clk period, sign-off against the grade (ps)")
    figures = {}
    for level in ("sse_tile", "sse_top"):
        path = os.path.join(signoff_runs.get(level, ""), "report.json")
        if need(path):
            figures[level] = json.load(open(path))["figures"]
            period = figures[level].get("period_core_clk_ns")
            if period is None:
                failures.append(f"{path} has no period_core_clk_ns")
                continue
            lines.append("  " + judged(abs(period * 1000 - arguments.period_ps) < 0.001,
                                       f"{level:<9} {period * 1000:9.3f} against {arguments.period_ps:g}",
                                       "sign-off's core_clk period"))
    lines += ["", "Minimum period of the tile's view on core_clk (ps)"]
    for corner in CORNER_CODES:
        path = os.path.join(arguments.handoff, "sse_tile", f"sse_tile_{corner}.lib")
        if not need(path):
            continue
        periods = minimum_periods(path)
        if not periods:
            failures.append(f"{path} has no minimum_period on core_clk")
            continue
        margin = arguments.period_ps - max(periods)
        lines.append("  " + judged(margin >= 0, f"{corner:<8} {max(periods):9.3f}, margin {margin:+.1f} against "
                                                f"{arguments.period_ps:g}", "minimum period of the tile's view"))

    # Port slack
    lines += ["", "Worst port slack of sse_top by interface, func mode (ps)",
              f"  {'interface':<12} {'side':<5} {'ports':>5} {'setup SS':>9} {'hold FF':>9}"]
    slack = {}
    for corner, column in (("slow", 3), ("fast", 4)):
        path = os.path.join(arguments.handoff, "sse_top", "readback", f"func_{corner}", "ports.txt")
        if need(path):
            for line in open(path).readlines()[1:]:
                fields = line.split()
                if len(fields) < 5:
                    failures.append(f"{path}: unreadable line '{line.strip()}'")
                    continue
                slack.setdefault((fields[0], fields[1]), [fields[2]]).append(fields[column])
    for (interface, side), values in slack.items():
        if len(values) != 3:
            failures.append(f"sse_top {interface} {side}: port slack at one corner only")
            continue
        lines.append(f"  {interface:<12} {side:<5} {values[0]:>5} {values[1]:>9} {values[2]:>9}")

    # Clock arrival
    lines += ["", "Clock arrival (ps)", f"  {'':<52} {'SS':<40} FF"]
    flat = os.path.join(arguments.flat_timing, "sse_top-slow-func.log")
    hierarchy = macros = None
    if need(flat):
        text = open(flat).read()
        hierarchy = re.search(r"^arrival of core_clk over \d+ pins: mean ([\d.]+) ps, min ([\d.]+) ps, "
                              r"max ([\d.]+) ps, spread ([\d.]+) ps", text, re.M)
        macros = re.search(r"^macro clock pins: (\d+), mean ([\d.]+) ps; registers feeding them: (\d+), "
                           r"mean ([\d.]+) ps", text, re.M)
        if not hierarchy or not macros:
            failures.append(f"{flat} has no arrival over the hierarchy or at the SRAMs")
    rows = []
    if hierarchy:
        mean, low, high, spread = hierarchy.groups()
        rows.append(("core_clk, hierarchy mean (flat timing)", f"{mean}, spread {spread} ({low} to {high})",
                     "not measured"))
    if macros:
        pins, mean, registers, register_mean = macros.groups()
        rows.append(("core_clk at the SRAM clock pins (flat timing)",
                     f"{mean}, {float(register_mean) - float(mean):.1f} ahead of {registers} registers",
                     "not measured"))
    for level, clock, name in (("sse_top", "core_clk", "core_clk, the top's registers"),
                               ("sse_tile", "core_clk", "core_clk in a tile, pin to registers"),
                               ("sse_top", "fab_clk", "fab_clk, its registers")):
        keys = [f"clock_arrival_{clock}_func_{code}_ns" for code in ("SS", "FF")]
        if level not in figures or any(key not in figures[level] for key in keys):
            failures.append(f"{level}: sign-off's report has no {' or '.join(keys)}")
            continue
        slow, fast = (figures[level][key] * 1000 for key in keys)
        skew = f", skew {figures[level]['clock_skew_ns'] * 1000:.1f}" if clock == "core_clk" else ""
        rows.append((f"{name} (sign-off)", f"{slow:.1f}{skew}", f"{fast:.1f}"))
    lines += [f"  {name:<52} {slow:<40} {fast}" for name, slow, fast in rows]

    # Power
    lines += ["", "Power of sse_top, standard cells with the routed parasitics (mW)",
              f"  {'corner':<8} {'workload':>9} {'idle':>9} {'ratio':>7} {'SRAMs, workload and idle':>26}"]
    for corner in arguments.power_corner:
        idle = os.path.join(arguments.idle_power, f"idle.{corner}.json")
        load = os.path.join(arguments.idle_power, f"load.{corner}.json")
        if need(idle) and need(load):
            idle_cells, idle_macros = standard_cell_mw(idle)
            load_cells, load_macros = standard_cell_mw(load)
            lines.append(f"  {corner:<8} {load_cells:>9.3f} {idle_cells:>9.3f} {100 * idle_cells / load_cells:>6.2f}%"
                         f" {load_macros:>16.3f} {idle_macros:>9.3f}")
    for level in ("sse_top", "sse_tile"):
        if "power_mw" in figures.get(level, {}):
            lines.append(f"  sign-off, {level} over the whole workload at TT: {figures[level]['power_mw']:.2f}")
        else:
            failures.append(f"{level}: sign-off's report has no power_mw")

    path = os.path.join(arguments.handoff, "integration.txt")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {path}")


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
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()
    arguments.period_ps = round(arguments.period_ns * 1000, 3)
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

    integration(arguments, signoff_runs)
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("REPORTS FAIL")
        sys.exit(1)
    print("REPORTS PASS")


if __name__ == "__main__":
    main()
