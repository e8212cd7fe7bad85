#!/usr/bin/env python3
"""Scan shift check of a netlist: trace every chain, then shift a pattern through all of them in the simulator."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time

ICG_MODEL = """module {name} ({clock}, {enable}, {test}, {out});
  input {clock};
  input {enable};
  input {test};
  output {out};
  reg enabled;
  always @({clock} or {enable} or {test})
    if (!{clock}) enabled = {enable} | {test};
  assign {out} = {clock} & enabled;
endmodule
"""


# Liberty: pin directions and functions, flop state and clock gate pins
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = pin_name = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "ff": None, "icg": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin_name = match.group(1)
                    pin = cell["pins"].setdefault(pin_name, {"direction": None, "function": None})
                    continue
                match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2), "next": None}
                    continue
                match = re.match(r"next_state\s*:\s*\"(.*)\"", line)
                if match and cell["ff"]:
                    cell["ff"]["next"] = match.group(1)
                    continue
                match = re.match(r"clock_gate_(clock|enable|test|out)_pin\s*:\s*true", line)
                if match and pin is not None:
                    cell["icg"][match.group(1)] = pin_name
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    pin["direction"] = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", line)
                if match and pin is not None:
                    pin["function"] = match.group(1)
    return cells


def evaluate(expression, values):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(int(values.get(match.group(1), 0))), expression)
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    return bool(eval(text))


# Cell roles on a chain: buffer or inverter (input, output), scan flop (scan in, output, inverts)
def classify(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"] and not cell["ff"]:
        function = cell["pins"][outputs[0]]["function"]
        low, high = (evaluate(function, {inputs[0]: value}) for value in (0, 1))
        if (low, high) == (False, True):
            return ("buffer", inputs[0], outputs[0])
        if (low, high) == (True, False):
            return ("inverter", inputs[0], outputs[0])
    if cell["ff"] and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
        state = cell["ff"]
        stored = [evaluate(state["next"], {"SE": 1, "SI": value}) for value in (0, 1)]
        seen = [evaluate(cell["pins"][outputs[0]]["function"], {state["state"]: bit, state["inverse"]: not bit})
                for bit in stored]
        if seen in ([False, True], [True, False]):
            return ("flop", "SI", outputs[0], seen == [True, False])
    return None


# Structural Verilog as written by the router: modules, ports, wires, instances and assigns
TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def parse_netlist(path, modules):
    tokens = list(tokenize(open(path).read()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise SystemExit(f"{path}: expected {expected!r}, found {token[1]!r}")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        kind, value = take()
        if kind == "const":
            width = int(value.split("'")[0])
            return [("const", value)] * width
        if peek() == "[":
            take("[")
            high = take()[1]
            low = high
            if peek() == ":":
                take(":")
                low = take()[1]
            take("]")
            step = -1 if high >= low else 1
            return [(value, index) for index in range(high, low + step, step)]
        return module.bits(value)

    while position < len(tokens):
        take("module")
        module = Module(take()[1])
        modules[module.name] = module
        while take()[1] != ";":
            pass
        while peek() != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    high = take()[1]
                    take(":")
                    low = take()[1]
                    take("]")
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                module.assigns += list(zip(target, source))
            else:
                if peek() == "#":
                    raise SystemExit(f"{path}: parameters on instance of {keyword} are not read")
                name = take()[1]
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (keyword, pins)
        take("endmodule")


class Design:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.roles = {name: classify(cell) for name, cell in cells.items()}
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {name: self.find_drivers(module) for name, module in modules.items()}

    def direction(self, kind, pin):
        if kind in self.modules:
            return self.modules[kind].ports.get(pin)
        if kind in self.cells and pin in self.cells[kind]["pins"]:
            return self.cells[kind]["pins"][pin]["direction"]
        return None

    def port_bit(self, kind, pin, bits, index):
        # Bit of a connection, given the bit index of a submodule's port
        high, low = self.modules[kind].ranges.get(pin, (0, 0))
        return bits[high - index] if high >= low else bits[index - high]

    def find_drivers(self, module):
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for name, (kind, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.direction(kind, pin) == "output":
                    for offset, bit in enumerate(bits):
                        drivers[bit] = ("instance", name, pin, offset)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        return drivers

    # Back from a net through buffers, inverters and assigns to what drives it
    def trace(self, module, bit):
        inverters = 0
        for _ in range(10000):
            driver = self.drivers[module.name].get(bit)
            if driver is None or driver[0] == "port":
                return driver, inverters
            if driver[0] == "assign":
                bit = driver[1]
                continue
            kind, pins = module.instances[driver[1]]
            role = self.roles.get(kind)
            if role and role[0] in ("buffer", "inverter"):
                inverters += role[0] == "inverter"
                bit = pins[role[1]][0]
                continue
            return driver, inverters
        raise SystemExit(f"{module.name}: loop of buffers at {bit}")

    def sub_port_index(self, module, driver):
        # Index of the scan port bit of a submodule that drives a net, or None
        name, pin, offset = driver[1:]
        kind, pins = module.instances[name]
        if kind not in self.modules or pin != self.scan_out:
            return None
        high, low = self.modules[kind].ranges.get(pin, (0, 0))
        return high - offset if high >= low else low + offset

    def walk(self, module_name, chain):
        """Elements of one chain at one level, from scan in to scan out. Each has its own inversion and the
        inverters between its output and the next element."""
        module = self.modules[module_name]
        elements = []
        problems = []
        bit = (self.scan_out, chain) if self.scan_out in module.ranges else (self.scan_out, None)
        for _ in range(len(module.instances) + 2):
            driver, inverters = self.trace(module, bit)
            if driver is None:
                problems.append(f"{describe(bit)} is undriven")
                break
            if driver[0] == "port":
                if driver[1][0] != self.scan_in or (driver[1][1] not in (chain, None)):
                    problems.append(f"chain reaches input {describe(driver[1])}")
                elements.append(("in", None, 0, inverters))
                break
            name, pin = driver[1], driver[2]
            kind, pins = module.instances[name]
            role = self.roles.get(kind)
            if role and role[0] == "flop" and pin == role[2]:
                elements.append(("flop", name, int(role[3]), inverters))
                bit = pins[role[1]][0]
                continue
            index = self.sub_port_index(module, driver)
            if index is not None:
                elements.append(("sub", (name, kind, index), 0, inverters))
                bit = self.port_bit(kind, self.scan_in, pins[self.scan_in], index)
                continue
            problems.append(f"{describe(bit)} is driven by {kind} {name} pin {pin}")
            break
        else:
            problems.append("chain does not end")
        return list(reversed(elements)), problems

    def flop_count(self, module_name):
        module = self.modules[module_name]
        count = 0
        for kind, _ in module.instances.values():
            role = self.roles.get(kind)
            count += bool(role and role[0] == "flop")
            if kind in self.modules:
                count += self.flop_count(kind)
        return count


def describe(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def check_chain(design, lists, module_name, chain, prefix, positions, start=0):
    """Trace one chain of one level and its submodules. Returns the listed length, the inversions and problems.
    positions gets each flop with the inversions from the top's scan in to its output."""
    elements, problems = design.walk(module_name, chain)
    listed = lists.get(module_name, {}).get(chain, [])
    found = [name for kind, name, _, _ in elements if kind == "flop"]
    label = f"chain {chain} of {prefix[:-1]}" if prefix else f"chain {chain}"
    problems = [f"{label}: {problem}" for problem in problems]
    if module_name not in lists and found:
        problems.append(f"{label}: no chain list for {module_name}")
    elif found != listed:
        index = next((i for i, (a, b) in enumerate(zip(found, listed)) if a != b), min(len(found), len(listed)))
        expected = listed[index] if index < len(listed) else "the end"
        seen = found[index] if index < len(found) else "the end"
        problems.append(f"{label} position {index}: listed {expected}, netlist has {seen}")
    length = len(listed)
    inversions = 0
    for kind, item, own, after in elements:
        if kind == "flop":
            inversions += own
            positions.append((prefix + item, start + inversions))
        elif kind == "sub":
            name, sub_kind, index = item
            sub_length, sub_inversions, sub_problems = check_chain(design, lists, sub_kind, index,
                                                                   f"{prefix}{name}/", positions, start + inversions)
            length += sub_length
            inversions += sub_inversions
            problems += sub_problems
        inversions += after
    return length, inversions, problems


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        print(open(log).read()[-3000:])
        raise SystemExit(f"FAIL: {command[0]} ended with {status}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's and below")
    parser.add_argument("--chains", action="append", default=[], help="MODULE=FILE, one chain list per level")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--clock", action="append", required=True, help="clock ports, driven together")
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"], help="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--verilate", required=True,
                        help="the simulator's command that builds a binary from Verilator's options")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Netlists and chain lists
    for path in args.netlist + [entry.split("=", 1)[1] for entry in args.chains] + args.liberty + args.model:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL: no file {path}")
    modules = {}
    for path in args.netlist:
        parse_netlist(path, modules)
    lists = {}
    for entry in args.chains:
        module_name, path = entry.split("=", 1)
        lists[module_name] = read_chains(path)
    design = Design(modules, read_liberty(args.liberty), args.scan_in, args.scan_out)
    top = modules[args.top]

    # Chains traced through the netlist and held to the lists
    chain_count = len(top.bits(args.scan_out))
    chains = []
    problems = []
    positions_file = open(os.path.join(args.work, "positions.txt"), "w")
    for chain in range(chain_count):
        positions = []
        length, inversions, chain_problems = check_chain(design, lists, args.top, chain, "", positions)
        chains.append((chain, length, inversions % 2, chain_problems))
        problems += chain_problems
        for index, (name, count) in enumerate(positions):
            positions_file.write(f"{chain} {index} {name} {count}\n")
    positions_file.close()
    on_chains = sum(length for _, length, _, _ in chains)
    flops = design.flop_count(args.top)
    if flops != on_chains:
        problems.append(f"{flops} scan flops in the netlist, {on_chains} on chains")

    # Cell models: the kit's from its Liberty through Yosys, clock gates and physical cells of our own
    used = set()
    connected = set()
    for module in modules.values():
        used |= {kind for kind, _ in module.instances.values()}
        connected |= {kind for kind, pins in module.instances.values() if any(pins.values())}
    models = os.path.join(args.work, "cells.v")
    run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), "-p",
         " ".join(f"read_liberty -ignore_miss_func {path};" for path in args.liberty) +
         f" write_verilog -noattr {models}"], os.path.join(args.work, "yosys.out"))
    with open(os.path.join(args.work, "own_cells.v"), "w") as handle:
        for kind in sorted(used - set(modules)):
            cell = design.cells.get(kind)
            if cell and cell["icg"]:
                handle.write(ICG_MODEL.format(name=kind, **cell["icg"]))
            elif cell is None and kind not in connected:
                handle.write(f"module {kind} ();\nendmodule\n")

    # Testbench settings and the design's instance
    with open(os.path.join(args.work, "scan_shift_design.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {chain_count};\n")
        handle.write("localparam int LENGTHS [CHAINS] = '{" + ", ".join(str(c[1]) for c in chains) + "};\n")
        handle.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(c[2]) for c in chains) + "};\n")
        handle.write("logic clk;\nlogic [CHAINS-1:0] scan_in;\nlogic [CHAINS-1:0] scan_out;\n")
        holds = dict(entry.split("=") for entry in args.hold)
        connections = []
        for port, direction in top.ports.items():
            if port in args.clock:
                value = "clk"
            elif port == args.scan_in:
                value = "scan_in"
            elif port == args.scan_out:
                value = "scan_out"
            elif direction == "input":
                value = f"'{holds.get(port, '0')}"
            else:
                value = ""
            connections.append(f"  .{port}({value})")
        handle.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")

    # Build and shift
    cycles = 2 * max(c[1] for c in chains) + args.extra_cycles
    build = os.path.join(args.work, "obj")
    tb = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    run(shlex.split(args.verilate) + ["--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique",
         "-Mdir", build, "-I" + args.work, "-o", "scan_shift_tb", models,
         os.path.join(args.work, "own_cells.v")] + args.model + args.netlist + [tb],
        os.path.join(args.work, "build.log"))
    simulation_log = os.path.join(args.work, "simulation.log")
    run([os.path.join(build, "scan_shift_tb"), f"+cycles={cycles}", "+verilator+rand+reset+2",
         "+verilator+seed+1"], simulation_log)
    shifted = {}
    for line in open(simulation_log):
        match = re.match(r"chain (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

    # Report
    print(f"scan shift of {args.top}: {chain_count} chains, {cycles} cycles, {time.time() - started:.0f} s")
    print(f"{'chain':>5} {'length':>7} {'inverts':>7} {'compared':>8} {'wrong':>6}  result")
    failed = bool(problems)
    for chain, length, inverts, chain_problems in chains:
        compared, wrong = shifted.get(chain, (0, None))
        good = not chain_problems and wrong == 0 and compared >= length + args.extra_cycles
        failed |= not good
        print(f"{chain:>5} {length:>7} {'yes' if inverts else 'no':>7} {compared:>8} {str(wrong):>6}  "
              f"{'PASS' if good else 'FAIL'}")
    for problem in problems:
        print(f"  {problem}")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
