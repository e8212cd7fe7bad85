#!/usr/bin/env python3
"""Write the gates that ECO 2 sweeps into a sign-off configuration's frozen exceptions."""

import argparse
import fnmatch
import re
import sys

BEGIN = "  # gates swept from the old cones, written by scripts/eco2_frozen.py from the ECO stage's list"
END = "  # end of the swept gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration to update")
    parser.add_argument("removed", help="eco2_removed.txt of the ECO stage")
    args = parser.parse_args()

    with open(args.config) as handle:
        lines = handle.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f"{args.config}: needs one line each of the markers for the swept gates")
    start, end = lines.index(BEGIN), lines.index(END)

    # The other exceptions, which already name the removed registers
    text = "\n".join(lines[:start] + lines[end + 1:])
    block = re.search(r"^except = \[(.*?)^\]", text, re.S | re.M)
    if not block:
        sys.exit(f"{args.config}: no except list in [frozen]")
    patterns = re.findall(r'"([^"]+)"', block.group(1))

    with open(args.removed) as handle:
        removed = [line.strip() for line in handle if line.strip()]
    if not removed:
        sys.exit(f"{args.removed}: no removed cell")
    # Brackets in the names are bit indices, never character classes.
    globs = [pattern.replace("[", "[[]") for pattern in patterns]
    swept = [name for name in removed if not any(fnmatch.fnmatchcase(name, glob) for glob in globs)]
    for name in swept:
        if '"' in name or "\\" in name:
            sys.exit(f"{args.removed}: {name} needs quoting that this script does not write")

    rows = []
    for first in range(0, len(swept), 6):
        rows.append("  " + ", ".join(f'"{name}"' for name in swept[first:first + 6]) + ",")
    lines[start + 1:end] = rows
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.config}: {len(swept)} swept gates of {len(removed)} removed cells")


if __name__ == "__main__":
    main()
