#!/usr/bin/env python3
"""Compare the clock gates of two synthesized netlists and the registers behind each gate."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BACKSLASH = "\\"
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance):
    return SUFFIX.sub("", instance.lstrip(BACKSLASH))


def gate_groups(path):
    text = open(path).read()
    gates = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if master.startswith("ICG"):
            gates[pins["GCLK"]] = name.lstrip(BACKSLASH)
        for pin, net in pins.items():
            if pin != "GCLK":
                load = register_name(name) if pin == "CLK" else f"{name.lstrip(BACKSLASH)}/{pin}"
                loads.setdefault(net, []).append(load)
    return {gate: sorted(loads.get(net, [])) for net, gate in gates.items()}


def main():
    frozen_path, patched_path = sys.argv[1:3]
    frozen = gate_groups(frozen_path)
    patched = gate_groups(patched_path)
    differences = 0
    print(f"{'Clock gate':80} {'frozen':>7} {'patched':>7}")
    for gate in sorted(set(frozen) | set(patched)):
        before = frozen.get(gate)
        after = patched.get(gate)
        same = before == after
        differences += not same
        print(f"{gate:80} {len(before) if before is not None else '-':>7} "
              f"{len(after) if after is not None else '-':>7}{'' if same else '  differs'}")
        if before is not None and after is not None and not same:
            for name in sorted(set(before) - set(after)):
                print(f"    only frozen: {name}")
            for name in sorted(set(after) - set(before)):
                print(f"    only patched: {name}")
    frozen_registers = sum(len(loads) for loads in frozen.values())
    patched_registers = sum(len(loads) for loads in patched.values())
    print(f"clock gates: {len(frozen)} frozen, {len(patched)} patched, {frozen_registers} and "
          f"{patched_registers} gated loads, {differences} gates differ")
    if not frozen or differences:
        sys.exit(1)


if __name__ == "__main__":
    main()
