#!/usr/bin/env python3
"""Threshold-voltage share of the standard cells of each level, from its netlist or DEF."""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_of_verilog(path, module):
    masters = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] == "module":
                current = re.split(r"[\s(;]", line.strip()[len("module"):].strip())[0]
                continue
            if words and words[0] == "endmodule":
                current = None
                continue
            if current != module:
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return masters


def masters_of_def(path, module):
    masters = []
    design = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if design != module:
        raise ValueError(f"{path} holds design {design}, not {module}")
    return masters


# Counts of one level: flavours of its own cells, physical cells, instances of other levels and macros
def count(path, module, levels, macros):
    reader = masters_of_def if path.endswith(".def") else masters_of_verilog
    masters = reader(path, module)
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    physical = 0
    children = {}
    unknown = set()
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
        elif CELL.match(master):
            counts[FLAVOURS[CELL.match(master).group(1)]] += 1
        elif master in levels or master in macros:
            children[master] = children.get(master, 0) + 1
        else:
            unknown.add(master)
    if not masters:
        raise ValueError(f"no instances of module {module} in {path}")
    return counts, physical, children, unknown


def line(name, counts):
    total = max(sum(counts.values()), 1)
    shares = ", ".join(f"{flavour} {counts[flavour]} ({100.0 * counts[flavour] / total:.1f}%)" for flavour in counts)
    return f"{name}: {sum(counts.values())} cells, {shares}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=FILE",
                        help="a level's final netlist (.v) or DEF (.def), the top last")
    parser.add_argument("--macro", action="append", default=[], help="a macro that is no standard cell")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = dict(entry.split("=", 1) for entry in args.level)
    failures = 0
    results = {}
    for module, path in levels.items():
        try:
            results[module] = count(path, module, levels, set(args.macro))
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f"FAIL  {module}: cannot read {path}: {error}")
            failures += 1

    # Own cells of each level, and each level with the levels inside it
    def whole(module):
        counts, _, children, _ = results[module]
        total = dict(counts)
        for child, number in children.items():
            if child in results:
                for flavour, value in whole(child).items():
                    total[flavour] += number * value
        return total

    for module, (counts, physical, children, unknown) in results.items():
        print(line(f"{module} own", counts) + f"; {physical} taps, fillers and decaps left out")
        if children:
            print(f"{module} holds " + ", ".join(f"{number} {child}" for child, number in sorted(children.items())))
        if unknown:
            print(f"FAIL  {module}: cells of no known flavour: {' '.join(sorted(unknown)[:5])}")
            failures += 1
        for child in children:
            if child in levels and child not in results:
                print(f"FAIL  {module}: level {child} was not read")
                failures += 1
        share = 100.0 * counts["SLVT"] / max(sum(counts.values()), 1)
        ok = share <= args.limit
        print(f"{'PASS' if ok else 'FAIL'}  {module} SLVT {share:.1f}% of its own cells, at most {args.limit:g}%")
        failures += not ok

    top = list(levels)[-1]
    if top in results and any(child in results for child in results[top][2]):
        total = whole(top)
        print(line(f"{top} with its levels", total))
        share = 100.0 * total["SLVT"] / max(sum(total.values()), 1)
        ok = share <= args.limit
        print(f"{'PASS' if ok else 'FAIL'}  whole design SLVT {share:.1f}%, at most {args.limit:g}%")
        failures += not ok

    print("VT-SHARE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
