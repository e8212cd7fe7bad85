#!/usr/bin/env python3
"""Abstracts of the two speed grades held to the same outline and pins, one level at a time."""

import argparse
import sys

# Statements that the comparison reads, and those that it passes over
MACRO_READ = {"CLASS", "ORIGIN", "SIZE", "FOREIGN"}
MACRO_SKIPPED = {"SYMMETRY", "SITE", "SOURCE", "PROPERTY", "EEQ", "LEQ", "DENSITY", "FIXEDMASK"}
PIN_READ = {"DIRECTION", "USE", "SHAPE"}
PIN_SKIPPED = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
               "PROPERTY"}
HEADER_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING"}
BLOCK_LINES = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END"}


class LefError(Exception):
    pass


def statements(path):
    """The file's statements as (line number, words), without comments and the closing semicolon."""
    words = []
    start = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue

            # Blocks open and close on a line of their own, without a semicolon
            if not words and tokens[0] in BLOCK_LINES and not tokens[-1].endswith(";"):
                yield number, tokens
                continue

            for token in tokens:
                if start is None:
                    start = number
                if token.endswith(";"):
                    if token != ";":
                        words.append(token[:-1])
                    if words:
                        yield start, words
                    words, start = [], None
                else:
                    words.append(token)
    if words:
        raise LefError(f"{path} line {start}: statement without its semicolon ({' '.join(words[:6])})")


def number(text, path, line):
    try:
        return round(float(text), 4)
    except ValueError:
        raise LefError(f"{path} line {line}: '{text}' is not a number")


def read_lef(path, name):
    """The macro's class, origin, size, foreign point and pins of one LEF file."""
    macro = None
    pins = {}
    block = []
    for line, words in statements(path):
        keyword = words[0]
        where = block[-1][0] if block else "file"
        if keyword == "END":
            if words[1:] == ["LIBRARY"] and not block:
                continue
            if not block:
                raise LefError(f"{path} line {line}: END outside any block")
            kind, label = block.pop()
            if label and words[1:] != [label]:
                raise LefError(f"{path} line {line}: {' '.join(words)} closes {kind} {label}")
            continue

        if where == "file":
            if keyword == "MACRO":
                block.append(("MACRO", words[1]))
                if words[1] == name:
                    macro = {"CLASS": None, "ORIGIN": (0.0, 0.0), "SIZE": None, "FOREIGN": None}
            elif keyword == "UNITS":
                block.append(("UNITS", ""))
            elif keyword not in HEADER_SKIPPED:
                raise LefError(f"{path} line {line}: unexpected {keyword}")
        elif where == "UNITS":
            continue
        elif where == "MACRO":
            this = macro if block[-1][1] == name else None
            if keyword == "PIN":
                block.append(("PIN", words[1]))
                if this is not None:
                    if words[1] in pins:
                        raise LefError(f"{path} line {line}: pin {words[1]} twice")
                    pins[words[1]] = {"DIRECTION": None, "USE": None, "SHAPE": None, "shapes": []}
            elif keyword == "OBS":
                block.append(("OBS", ""))
            elif keyword in MACRO_READ:
                if this is None:
                    continue
                if keyword == "CLASS":
                    this["CLASS"] = " ".join(words[1:])
                elif keyword == "FOREIGN":
                    this["FOREIGN"] = (words[1], *[number(word, path, line) for word in words[2:]])
                elif keyword == "ORIGIN":
                    this["ORIGIN"] = (number(words[1], path, line), number(words[2], path, line))
                elif len(words) == 4 and words[2] == "BY":
                    this["SIZE"] = (number(words[1], path, line), number(words[3], path, line))
                else:
                    raise LefError(f"{path} line {line}: unreadable SIZE")
            elif keyword not in MACRO_SKIPPED:
                raise LefError(f"{path} line {line}: unexpected {keyword} in MACRO {block[-1][1]}")
        elif where == "PIN":
            pin = pins.get(block[-1][1]) if block[-2][1] == name else None
            if keyword == "PORT":
                block.append(("PORT", ""))
                if pin is not None:
                    pin["shapes"].append([])
            elif keyword in PIN_READ:
                if pin is not None:
                    pin[keyword] = " ".join(words[1:])
            elif keyword not in PIN_SKIPPED:
                raise LefError(f"{path} line {line}: unexpected {keyword} in PIN {block[-1][1]}")
        elif where == "PORT":
            pin = pins.get(block[-2][1]) if block[-3][1] == name else None
            if pin is None:
                continue
            port = pin["shapes"][-1]
            if keyword == "LAYER":
                port.append(("LAYER", words[1]))
            elif keyword in ("RECT", "POLYGON"):
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if not port or values and values[0] == "ITERATE":
                    raise LefError(f"{path} line {line}: {keyword} without a layer, or iterated")
                points = [number(word, path, line) for word in values]
                if keyword == "RECT":
                    if len(points) != 4:
                        raise LefError(f"{path} line {line}: RECT takes four numbers")
                    points = [min(points[0], points[2]), min(points[1], points[3]),
                              max(points[0], points[2]), max(points[1], points[3])]
                port.append((keyword, tuple(points)))
            elif keyword != "CLASS":
                raise LefError(f"{path} line {line}: unexpected {keyword} in a port")
        elif where == "OBS":
            continue
    if block:
        raise LefError(f"{path}: {block[-1][0]} {block[-1][1]} is not closed")
    if macro is None:
        raise LefError(f"{path} holds no macro {name}")
    if macro["SIZE"] is None:
        raise LefError(f"{path}: macro {name} has no SIZE")
    return macro, pins


def shapes(pin):
    """Every shape of a pin as (layer, kind, points), in a fixed order."""
    found = []
    for port in pin["shapes"]:
        layer = None
        for kind, value in port:
            if kind == "LAYER":
                layer = value
            else:
                found.append((layer, kind, value))
    return sorted(found)


def compare(name, reference_path, grade_path, report):
    reference_macro, reference_pins = read_lef(reference_path, name)
    grade_macro, grade_pins = read_lef(grade_path, name)
    for field in ("CLASS", "SIZE", "ORIGIN", "FOREIGN"):
        report(reference_macro[field] == grade_macro[field],
               f"{name} {field.lower()}: {reference_macro[field]} and {grade_macro[field]}")

    missing = sorted(set(reference_pins) - set(grade_pins))
    extra = sorted(set(grade_pins) - set(reference_pins))
    report(not missing and not extra,
           f"{name} pins: {len(reference_pins)} and {len(grade_pins)}"
           + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    differing = []
    for pin in sorted(set(reference_pins) & set(grade_pins)):
        for field in ("DIRECTION", "USE", "SHAPE"):
            if reference_pins[pin][field] != grade_pins[pin][field]:
                differing.append(f"{pin} {field.lower()} {reference_pins[pin][field]} against "
                                 f"{grade_pins[pin][field]}")
        reference_shapes = shapes(reference_pins[pin])
        grade_shapes = shapes(grade_pins[pin])
        if reference_shapes != grade_shapes:
            moved = sorted(set(grade_shapes) - set(reference_shapes)) or grade_shapes
            differing.append(f"{pin} shapes {reference_shapes[:2]} against {moved[:2]}")
    report(not differing, f"{name} pin directions, uses and shapes of {len(set(reference_pins) & set(grade_pins))} "
                          f"common pins" + (f": {len(differing)} differ, first {differing[:3]}" if differing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, nargs=3,
                        metavar=("MACRO", "REFERENCE_LEF", "GRADE_LEF"))
    arguments = parser.parse_args()
    failures = []

    def report(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    for name, reference_path, grade_path in arguments.level:
        print(f"{name}: {reference_path} against {grade_path}")
        try:
            compare(name, reference_path, grade_path, report)
        except (LefError, OSError) as error:
            report(False, f"{name}: {error}")

    if failures:
        print(f"GRADE-ABSTRACTS FAIL, {len(failures)} faults")
        sys.exit(1)
    print("GRADE-ABSTRACTS PASS")


if __name__ == "__main__":
    main()
