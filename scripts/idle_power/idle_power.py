#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the testbench's windows on gate-level netlists."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
WINDOWS = ("idle", "load")


def fail(message):
    print(f"FAIL: {message}")
    print("IDLE POWER FAIL")
    sys.exit(1)


def run(command, log, environment=None, check=True):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status and check:
        lines = open(log, errors="replace").read().splitlines()
        errors = [line for line in lines if re.search(r"error", line, re.I)]
        print("\n".join((errors or lines)[-20:]))
        fail(f"{os.path.basename(command[0])} ended with {status}, see {log}")
    return status


def digest(paths, settings):
    hasher = hashlib.sha256(json.dumps(settings, sort_keys=True).encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def without_jobs(command):
    """A build command without its job count, which changes no model."""
    return [word for index, word in enumerate(command) if word != "-j" and command[index - 1 : index] != ["-j"]]


def stamp_matches(path, value):
    return os.path.isfile(path) and open(path).read().strip() == value


def build(command, sources, binary, name, relink=None):
    """Builds a model unless its sources and command are those of the stamp NAME.stamp, and then only
    relinks it. Returns the stamp's value and the build's seconds, or None where it was not built."""
    value = digest(sources, {"command": without_jobs(command)})
    stamp = name + ".stamp"
    if stamp_matches(stamp, value) and os.path.isfile(binary):
        if relink:
            run(relink, name + ".make.log")
        return value, None
    if os.path.exists(stamp):
        os.remove(stamp)
    started = time.time()
    run(command, name + ".log")
    open(stamp, "w").write(value + "\n")
    return value, time.time() - started


# Cell models

def used_cells(netlists):
    modules = set()
    kinds = set()
    for path in netlists:
        text = open(path).read()
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        # Synthesized netlists leave names with $ unescaped, as Verilog allows
        kinds |= set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    return kinds - modules - {"module"}


def model_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def traced_ports(name, ports, body):
    """A cell model whose ports alone are traced. Power takes activity at cell pins, so the model's own
    wires would only slow the recording down."""
    names = {port.strip() for port in ports.split(",")}
    lines = body.splitlines(keepends=True)
    for index, line in enumerate(lines):
        match = re.match(r"\s*(?:reg|wire)\s+(?:\[[^\]]*\]\s*)?(\S+);", line)
        if match and match.group(1) not in names:
            lines.insert(index, "  /* verilator tracing_off */\n")
            break
    return f"module {name}({ports});\n  /* verilator tracing_on */\n" + "".join(lines)


def cell_models(args, work):
    """Functional models of the kit's cells that the netlists use, written by Yosys from the Liberty files."""
    needed = used_cells(args.netlist) - model_modules(args.model + [args.sram_model])
    everything = os.path.join(work, "liberty_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in args.cell_liberty)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {everything}"], os.path.join(work, "yosys.log"))
    text = open(everything).read()
    found = {}
    for match in re.finditer(r"^module (\w+)\((.*?)\);\n(.*?^endmodule\n)", text, re.M | re.S):
        if match.group(1) in needed:
            found[match.group(1)] = traced_ports(match.group(1), match.group(2), match.group(3))
    missing = sorted(needed - set(found))
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(found[name] for name in sorted(found)))
        handle.write("/* verilator tracing_on */\n")
    return path, len(found)


# SRAM model: the kit's write ORs the new word into the old one, so it is made a plain write
def sram_model(source, work):
    text = open(source).read()
    fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if fixed == text:
        fail(f"the write in {source} is not the one that this check corrects")
    path = os.path.join(work, os.path.basename(source))
    with open(path, "w") as handle:
        handle.write(fixed)
    return path


# Simulation

def bench_result(log):
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    verdict = [line for line in lines if not line.startswith("- ")]
    passed = bool(verdict) and verdict[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    activity = {}
    for line in lines:
        match = re.match(r"ACTIVITY (\w+) (\d+) (\d+) (\d+)$", line)
        if match:
            activity[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
    errors = [line for line in lines if line.startswith("ERROR")][:5]
    return passed, figures, activity, errors


def simulate(binary, plusargs, log, windows=None, directory=None):
    command = [binary] + plusargs
    if windows:
        command += ["+activity_windows=" + ",".join(f"{name}:{start}:{end}" for name, (start, end) in windows.items()),
                    f"+activity_dir={directory}"]
    started = time.time()
    status = run(command, log, check=False)
    seconds = time.time() - started
    passed, figures, activity, errors = bench_result(log)
    if status or not passed:
        for line in errors:
            print(f"  {line}")
        fail(f"the run {' '.join(plusargs)} did not reach BENCH PASS (exit {status}), see {log}")
    return figures, activity, seconds


# The simulator's SAIF starts its counts at time zero. The window's file gets the window's duration, the
# low time that follows from it, and the toggle counts less the one counted at opening for a bit
# that was high there. Only the design's instance and the instances above it are kept, because
# the timer's reader takes one top instance and the bench's packages come as others.
SAIF_BIT = re.compile(r"^(\s*\((\S+) )\(T0 (\d+)\) \(T1 (\d+)\) (.*)\(TC (\d+)\)\)$")
SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")


def correct_saif(raw, start, output, duration, scope):
    bits = toggling = 0
    stack = []
    with open(raw) as window, open(start) as snapshot, open(output, "w") as result:
        for line, first in zip(window, snapshot):
            if line.startswith("(DURATION"):
                result.write(f"(DURATION {duration})\n")
                continue
            match = SAIF_BIT.match(line)
            if not match and line != first:
                fail(f"{raw} and {start} differ in structure at '{line.strip()}'")
            instance = SAIF_INSTANCE.match(line)
            if instance:
                stack.append(instance.group(1))
            elif line.strip() == "(NET":
                stack.append(None)
            path = [name for name in stack if name is not None]
            inside = path[:len(scope)] == scope
            above = len(path) <= len(scope) and scope[:len(path)] == path and stack[-1:] != [None]
            closing = line.strip() == ")" and bool(stack)
            if closing:
                stack.pop()
            if not stack and not instance and not closing:
                result.write(line)
                continue
            if not (inside or above):
                continue
            if not match:
                result.write(line)
                continue
            opened = SAIF_BIT.match(first)
            if not opened or opened.group(2) != match.group(2):
                fail(f"{raw} and {start} differ at {match.group(2)}")
            high = int(match.group(4))
            toggles = int(match.group(6)) - int(opened.group(6))
            if high > duration or toggles < 0:
                fail(f"{raw}: {match.group(2)} has {high} high and {toggles} toggles in {duration}")
            bits += 1
            toggling += toggles > 0
            result.write(f"{match.group(1)}(T0 {duration - high}) (T1 {high}) {match.group(5)}(TC {toggles}))\n")
        if window.readline() or snapshot.readline():
            fail(f"{raw} and {start} differ in length")
    return bits, toggling


# Power

def power(args, corner, window, saif, work):
    out = os.path.join(work, f"{window}.{corner}")
    environment = dict(os.environ,
                       IDLE_POWER_LIBERTY=" ".join(args.liberty[corner] + args.macro_liberty),
                       IDLE_POWER_NETLISTS=" ".join(args.netlist),
                       IDLE_POWER_TOP=args.top,
                       IDLE_POWER_MODE=args.mode,
                       IDLE_POWER_SDC=args.sdc,
                       IDLE_POWER_SCOPE=args.scope,
                       IDLE_POWER_SAIF=saif,
                       IDLE_POWER_MACRO=args.macro,
                       IDLE_POWER_SPEF=args.spef.get(corner, ""),
                       IDLE_POWER_BLOCK=args.block_module,
                       IDLE_POWER_BLOCK_SPEF=args.block_spef.get(corner, ""),
                       IDLE_POWER_OUT=out)
    log = out + ".log"
    run(shlex.split(args.timing_shell) + [os.path.join(HERE, "idle_power.tcl")], log, environment)
    text = open(log, errors="replace").read()
    counts = {origin: int(count) for origin, count in re.findall(r"^([a-z_]+)\s+(\d+)$", text, re.M)}
    macros = re.search(r"^MACROS (\d+)$", text, re.M)
    bare = re.search(r"^WITHOUT PARASITICS (\d+)$", text, re.M)
    blocks = re.search(r"^BLOCKS (\d+)$", text, re.M)
    if not macros or not bare or not os.path.isfile(out + ".json"):
        fail(f"no power report in {log}")
    groups = json.load(open(out + ".json"))
    macro_power = json.load(open(out + ".macros.json"))
    return {"counts": counts, "groups": groups, "macros": int(macros.group(1)), "macro_power": macro_power,
            "bare": int(bare.group(1)), "blocks": int(blocks.group(1)) if blocks else 0, "log": log}


def standard_cell(groups):
    parts = {kind: groups["Total"][kind] - groups["Macro"][kind] for kind in ("internal", "switching", "leakage")}
    parts["total"] = sum(parts.values())
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then its blocks'")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros and clock gates")
    parser.add_argument("--sram-model", required=True, help="the kit's SRAM model, corrected here")
    parser.add_argument("--bench", action="append", required=True, help="packages, model and testbench, in order")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--cell-liberty", action="append", required=True, help="Liberty files for the cell models")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE, the cells at each corner")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--macro", default="fakeram7_256x256", help="macro cell left out of the figures")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, the top's own parasitics")
    parser.add_argument("--block-module", default="sse_tile", help="the hardened block read as its netlist")
    parser.add_argument("--block-spef", action="append", default=[],
                        help="CORNER=FILE, the block's parasitics, read at each of its instances")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, as / path")
    parser.add_argument("--idle-run", required=True, help="plusargs of the run with the idle window")
    parser.add_argument("--load-run", required=True, help="plusargs of the run with the load window")
    parser.add_argument("--idle-figures", default="idle_start_ns,idle_end_ns")
    parser.add_argument("--load-figures", default="load_start_ns,load_end_ns")
    parser.add_argument("--period-ns", default="1.0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    parser.add_argument("--verilate", required=True,
                        help="the simulator's command that builds a C++ model from Verilator's options")
    parser.add_argument("--timing-shell", required=True,
                        help="the command that runs a Tcl script of OpenROAD's and sta's commands")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    started = time.time()

    corners = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        corners.setdefault(corner, []).append(path)
    args.liberty = corners
    args.spef = dict(entry.split("=", 1) for entry in args.spef)
    args.block_spef = dict(entry.split("=", 1) for entry in args.block_spef)
    for corner in set(args.spef) | set(args.block_spef):
        if corner not in corners:
            fail(f"parasitics given for {corner}, which has no Liberty files")
    inputs = (args.netlist + args.model + [args.sram_model] + args.bench + args.cell_liberty + args.macro_liberty
              + [args.sdc] + [path for paths in corners.values() for path in paths]
              + list(args.spef.values()) + list(args.block_spef.values()))
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)
    print(f"netlists: {' '.join(args.netlist)}")
    for corner in corners:
        print(f"parasitics at {corner}: {args.spef.get(corner, f'none on the nets of {args.top}')}, "
              f"{args.block_spef.get(corner, 'none')} at each {args.block_module}")

    # Build. The model is built again when a cell model, netlist, model or the bench changes, and the driver
    # is only recompiled when it changes alone.
    cells, count = cell_models(args, args.work)
    sram = sram_model(args.sram_model, args.work)
    harness = os.path.join(HERE, "idle_power_main.cpp")
    objects = os.path.join(args.work, "obj")
    binary = os.path.join(objects, "idle_power")
    sources = [cells, sram] + args.model + args.netlist + args.bench
    command = shlex.split(args.verilate) + [
        "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
        "--no-trace-top", "-j", str(args.threads), "--top-module", args.bench_top, "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
        "-Mdir", objects, "-o", "idle_power"] + sources + [harness]
    build_stamp, seconds = build(command, sources, binary, os.path.join(args.work, "build"),
                                 ["make", "-C", objects, "-f", f"V{args.bench_top}.mk", f"-j{args.threads}",
                                  "idle_power"])
    if seconds is None:
        print("simulation model: netlists and bench unchanged, not built again")
    else:
        print(f"simulation model: {count} cell models, built in {seconds:.0f} s")

    # The bounds run needs no activity, and a model built without tracing runs it about three times faster
    untraced_objects = os.path.join(args.work, "obj_untraced")
    untraced = os.path.join(untraced_objects, "untraced")
    untraced_command = shlex.split(args.verilate) + [
        "--binary", "--timing", "-j", str(args.threads), "--top-module", args.bench_top, "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
        "-Mdir", untraced_objects, "-o", "untraced"] + sources
    untraced_stamp, seconds = build(untraced_command, sources, untraced, os.path.join(args.work, "build_untraced"))
    if seconds is not None:
        print(f"untraced model for the bounds: built in {seconds:.0f} s")

    # Runs: the first finds the windows' bounds, the second records activity inside them
    base = [f"+period_ns={args.period_ns}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    runs = {"idle": args.idle_run.split(), "load": args.load_run.split()}
    figures = {"idle": args.idle_figures.split(","), "load": args.load_figures.split(",")}
    activity_dir = os.path.join(args.work, "activity")
    os.makedirs(activity_dir, exist_ok=True)
    simulation_stamp = digest([binary, untraced], {"runs": runs, "figures": figures, "base": base})
    stamp = os.path.join(args.work, "activity.stamp")
    saifs = {window: os.path.join(activity_dir, f"{window}.saif") for window in WINDOWS}
    if stamp_matches(stamp, simulation_stamp) and all(os.path.isfile(path) for path in saifs.values()):
        print("activity: simulation unchanged, not rerun")
        summary = json.load(open(os.path.join(activity_dir, "windows.json")))
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        for path in saifs.values():
            if os.path.exists(path):
                os.remove(path)
        summary = {}
        for plusargs in {tuple(value) for value in runs.values()}:
            windows = [window for window in WINDOWS if tuple(runs[window]) == plusargs]
            name = "_".join(argument.lstrip("+").replace("=", "-") for argument in plusargs)
            # The bounds of an earlier run of the same model are taken again, and the recording run
            # below must repeat them
            bounds_file = os.path.join(args.work, f"{name}.bounds.json")
            bounds_key = digest([], {"build": untraced_stamp, "run": plusargs, "base": base})
            if os.path.isfile(bounds_file) and json.load(open(bounds_file)).get("key") == bounds_key:
                found = json.load(open(bounds_file))["figures"]
                print(f"run {' '.join(plusargs)}: bounds taken from the last run of this model")
            else:
                found, _, seconds = simulate(untraced, list(plusargs) + base,
                                             os.path.join(args.work, f"{name}.bounds.log"))
                json.dump({"key": bounds_key, "figures": found}, open(bounds_file, "w"))
                print(f"run {' '.join(plusargs)}: BENCH PASS in {seconds:.0f} s (bounds)")
            bounds = {}
            for window in windows:
                for figure in figures[window]:
                    if figure not in found:
                        fail(f"the run {' '.join(plusargs)} printed no FIGURE {figure}")
                bounds[window] = tuple(found[figure] for figure in figures[window])
                if bounds[window][1] <= bounds[window][0]:
                    fail(f"the {window} window {bounds[window]} ns ends before it starts")
            again, recorded, seconds = simulate(binary, list(plusargs) + base,
                                                os.path.join(args.work, f"{name}.activity.log"), bounds, activity_dir)
            print(f"run {' '.join(plusargs)}: BENCH PASS in {seconds:.0f} s (activity)")
            if again != found:
                fail(f"the run {' '.join(plusargs)} printed other figures when repeated: {found} and {again}")
            for window in windows:
                if window not in recorded:
                    fail(f"no activity recorded for the {window} window")
                opened, closed, ticks = recorded[window]
                bits, toggling = correct_saif(os.path.join(activity_dir, f"{window}.raw.saif"),
                                              os.path.join(activity_dir, f"{window}.start.saif"),
                                              saifs[window], closed - opened, args.scope.split("/"))
                os.remove(os.path.join(activity_dir, f"{window}.raw.saif"))
                summary[window] = {"bounds_ns": bounds[window], "recorded_ns": [opened / ticks, closed / ticks],
                                   "bits": bits, "toggling": toggling, "run": " ".join(plusargs)}
        json.dump(summary, open(os.path.join(activity_dir, "windows.json"), "w"), indent=1)
        open(stamp, "w").write(simulation_stamp + "\n")
    for window in WINDOWS:
        entry = summary[window]
        print(f"{window} window: {entry['bounds_ns'][0]} to {entry['bounds_ns'][1]} ns of {entry['run']}, "
              f"recorded {entry['recorded_ns'][0]:.3f} to {entry['recorded_ns'][1]:.3f} ns, "
              f"{entry['bits']} traced bits, {entry['toggling']} toggling")

    # Power at each corner and window, one session at a time, since each session has the threads
    results = {}
    for corner in corners:
        for window in WINDOWS:
            session_started = time.time()
            results[(corner, window)] = power(args, corner, window, saifs[window], args.work)
            print(f"power of the {window} window at {corner}: {time.time() - session_started:.0f} s")

    # Annotation
    failed = False
    print(f"{'window':<6} {'corner':<8} {'pins':>8} {'from SAIF':>10} {'share':>7}")
    for (corner, window), result in results.items():
        counts = result["counts"]
        total = sum(counts.values())
        annotated = counts.get("saif", 0)
        share = 100.0 * annotated / total if total else 0.0
        print(f"{window:<6} {corner:<8} {total:>8} {annotated:>10} {share:>6.2f}%  "
              + " ".join(f"{origin} {count}" for origin, count in sorted(counts.items()) if origin != "saif"))
        if corner in args.spef and result["bare"]:
            print(f"  FAIL: {result['bare']} loaded nets without parasitics, see {result['log']}")
            failed = True
        if corner in args.block_spef and not result["blocks"]:
            print(f"  FAIL: no {args.block_module} instance to read {args.block_spef[corner]} at")
            failed = True
        if share < args.min_annotated_pct:
            print(f"  FAIL: {share:.2f}% of pins annotated, at least {args.min_annotated_pct}% needed, "
                  f"see {result['log']}")
            failed = True
        macro_total = sum(entry["total"] for entry in result["macro_power"])
        group_total = result["groups"]["Macro"]["total"]
        if result["macros"] == 0 or abs(macro_total - group_total) > 0.01 * max(group_total, 1e-12):
            print(f"  FAIL: {result['macros']} {args.macro} instances with {1e3 * macro_total:.3f} mW, "
                  f"but {1e3 * group_total:.3f} mW in the macro group that is left out")
            failed = True

    # Figures
    print(f"standard-cell power in mW, {args.macro} macros left out")
    print(f"{'corner':<8} {'window':<6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'macros':>8}")
    for corner in corners:
        totals = {}
        for window in WINDOWS:
            result = results[(corner, window)]
            cells = standard_cell(result["groups"])
            totals[window] = cells["total"]
            print(f"{corner:<8} {window:<6} {1e3 * cells['internal']:>9.3f} {1e3 * cells['switching']:>9.3f} "
                  f"{1e3 * cells['leakage']:>9.3f} {1e3 * cells['total']:>9.3f} "
                  f"{1e3 * result['groups']['Macro']['total']:>8.3f}")
        if totals["load"] <= 0:
            print(f"  FAIL: no load power at {corner}")
            failed = True
            continue
        ratio = 100.0 * totals["idle"] / totals["load"]
        verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{corner:<8} idle/load {ratio:.2f}% (limit {args.limit_pct:g}%) {verdict}")

    print(f"{time.time() - started:.0f} s")
    print("IDLE POWER FAIL" if failed else "IDLE POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
