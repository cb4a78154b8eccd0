#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# statements that never change the footprint, read and dropped
SKIPPED_MACRO = {"FOREIGN", "PROPERTY", "SOURCE", "EEQ"}
SKIPPED_PIN = {"PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
SKIPPED_PIN_PREFIX = "ANTENNA"
COMPARED_PIN = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN"}

# blocks outside the macros, closed by END and their keyword or by END and their name
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "MAXVIASTACK", "FIXEDMASK"}

FAIL_LINES = 20
SHOWN_SHAPES = 4


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.readlines()
        except UnicodeDecodeError as error:
            raise LefError(f"{path}: not a text file ({error.reason})")
        for number, line in enumerate(lines, 1):
            for token in re.findall(r'"[^"]*"|\S+', line):
                if token.startswith("#"):
                    break
                self.tokens.append((token, number))
        self.position = 0

    def error(self, message):
        # report the line of the last token read, which ends the bad statement
        line = self.tokens[self.position - 1][1] if self.position else 1
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.tokens)

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        if not words:
            self.error("empty statement")
        return words

    def skip_to(self, closing):
        while True:
            if self.take() == "END" and self.peek() in closing:
                self.take()
                return

    def end(self, name):
        if self.take() != "END":
            self.error(f"expected END {name}")
        if name and self.take() != name:
            self.error(f"expected END {name}")


def number(reader, text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        reader.error(f"bad number {text!r}")
    if not value.is_finite():
        reader.error(f"bad number {text!r}")
    return value


def numbers(reader, words, count=None):
    values = [number(reader, word) for word in words]
    if count is not None and len(values) != count:
        reader.error(f"expected {count} numbers, found {' '.join(words)!r}")
    return values


def geometry(reader, kind):
    # PORT and OBS share one syntax. Shapes are keyed by the whole LAYER
    # statement, so a pin SPACING or DESIGNRULEWIDTH is compared with them.
    shapes = {}
    layer = None
    width = None
    port_class = None
    while reader.peek() != "END":
        words = reader.statement()
        keyword = words[0].upper()
        mask = ""
        if len(words) > 2 and words[1].upper() == "MASK":
            mask = f" MASK {words[2]}"
            words = [words[0]] + words[3:]
        if "ITERATE" in (word.upper() for word in words[1:]):
            reader.error(f"{keyword} ITERATE is not supported")

        if keyword == "LAYER":
            if len(words) not in (2, 3, 4, 5):
                reader.error(f"bad LAYER statement {' '.join(words)!r}")
            layer = " ".join(words[1:])
            width = None
        elif keyword == "WIDTH":
            width = numbers(reader, words[1:], 1)[0]
        elif keyword == "CLASS" and kind == "PORT":
            port_class = " ".join(words[1:])
        elif keyword == "VIA":
            x, y = numbers(reader, words[1:3], 2)
            if len(words) != 4:
                reader.error(f"bad VIA statement {' '.join(words)!r}")
            shapes.setdefault(f"VIA {words[3]}{mask}", []).append(("VIA", x, y))
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                reader.error(f"{keyword} before any LAYER")
            points = numbers(reader, words[1:])
            if keyword == "RECT":
                if len(points) != 4:
                    reader.error(f"RECT needs 4 numbers, found {' '.join(words[1:])!r}")
                x0, y0, x1, y1 = points
                shape = ("RECT", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif keyword == "POLYGON":
                if len(points) < 6 or len(points) % 2:
                    reader.error(f"bad POLYGON {' '.join(words[1:])!r}")
                shape = ("POLYGON", *points)
            else:
                if width is None or len(points) < 2 or len(points) % 2:
                    reader.error(f"bad PATH {' '.join(words[1:])!r}")
                shape = ("PATH", width, *points)
            shapes.setdefault(layer + mask, []).append(shape)
        else:
            reader.error(f"unknown statement {keyword} in {kind}")
    reader.end(None)
    return shapes, port_class


def pin(reader, name):
    attributes = {"USE": "SIGNAL"}
    shapes = {}
    classes = []
    ports = 0
    while reader.peek() != "END":
        if reader.peek().upper() == "PORT":
            reader.take()
            port_shapes, port_class = geometry(reader, "PORT")
            for layer, found in port_shapes.items():
                shapes.setdefault(layer, []).extend(found)
            ports += 1
            if port_class:
                classes.append(port_class)
            continue
        words = reader.statement()
        keyword = words[0].upper()
        if keyword in COMPARED_PIN:
            attributes[keyword] = " ".join(words[1:])
        elif keyword not in SKIPPED_PIN and not keyword.startswith(SKIPPED_PIN_PREFIX):
            reader.error(f"unknown statement {keyword} in PIN {name}")
    reader.end(name)

    attributes["PORT"] = f"{ports} ports" + (f" CLASS {' '.join(classes)}" if classes else "")
    for found in shapes.values():
        found.sort()
    return {"attributes": attributes, "shapes": shapes}


def macro(reader, name):
    outline = {"ORIGIN": (Decimal(0), Decimal(0))}
    pins = {}
    obstructions = 0
    while True:
        keyword = reader.peek().upper()
        if keyword == "END":
            reader.end(name)
            break
        if keyword == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in pins:
                reader.error(f"pin {pin_name} defined twice")
            pins[pin_name] = pin(reader, pin_name)
            continue
        if keyword == "OBS":
            reader.take()
            shapes, _ = geometry(reader, "OBS")
            obstructions += sum(len(found) for found in shapes.values())
            continue

        words = reader.statement()
        if keyword == "SIZE":
            if len(words) != 4 or words[2].upper() != "BY":
                reader.error(f"bad SIZE statement {' '.join(words)!r}")
            width, height = numbers(reader, [words[1], words[3]], 2)
            outline["SIZE"] = (width, "BY", height)
        elif keyword == "ORIGIN":
            outline["ORIGIN"] = tuple(numbers(reader, words[1:], 2))
        elif keyword == "CLASS":
            outline["CLASS"] = " ".join(words[1:]).upper()
        elif keyword == "SYMMETRY":
            outline["SYMMETRY"] = " ".join(sorted(word.upper() for word in words[1:]))
        elif keyword == "SITE":
            outline.setdefault("SITE", []).append(" ".join(words[1:]))
        elif keyword not in SKIPPED_MACRO:
            reader.error(f"unknown statement {keyword} in MACRO {name}")
    return {"outline": outline, "pins": pins, "obstructions": obstructions}


def read_lef(path, wanted):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        keyword = reader.peek().upper()
        if keyword == "END":
            reader.take()
            if reader.take() != "LIBRARY":
                reader.error("END outside a block")
            break
        if keyword == "MACRO":
            reader.take()
            name = reader.take()
            macros[name] = macro(reader, name)
        elif keyword in KEYWORD_BLOCKS:
            reader.take()
            reader.skip_to({keyword})
        elif keyword in NAMED_BLOCKS:
            reader.take()
            reader.skip_to({reader.take()})
        elif keyword in TOP_STATEMENTS:
            reader.statement()
        else:
            reader.error(f"unknown top-level statement {keyword}")
    if not reader.done():
        reader.error("text after END LIBRARY")
    if wanted not in macros:
        found = ", ".join(macros) or "none"
        raise LefError(f"{path}: macro {wanted} not found (macros: {found})")
    return macros[wanted]


def text(value):
    if isinstance(value, tuple):
        return " ".join(str(part) for part in value)
    if isinstance(value, list):
        return ", ".join(value)
    return str(value)


def shape_list(shapes):
    shown = [" ".join(str(part) for part in shape) for shape in shapes[:SHOWN_SHAPES]]
    if len(shapes) > SHOWN_SHAPES:
        shown.append(f"{len(shapes) - SHOWN_SHAPES} more")
    return "[" + ", ".join(shown) + "]"


def compare_outline(release, grade):
    failures = []
    for key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY", "SITE"):
        before = release.get(key)
        after = grade.get(key)
        if before != after:
            failures.append(f"outline {key}: {text(before or 'none')} in release, "
                            f"{text(after or 'none')} in grade")
    summary = ", ".join(f"{key} {text(release[key])}" for key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY", "SITE")
                        if key in release)
    return failures, summary


def compare_pins(release, grade):
    failures = []
    for name in release:
        if name not in grade:
            failures.append(f"pin {name} missing in grade")
    for name in grade:
        if name not in release:
            failures.append(f"pin {name} added in grade")

    for name in release:
        if name not in grade:
            continue
        before = release[name]
        after = grade[name]
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            old = before["attributes"].get(key, "none")
            new = after["attributes"].get(key, "none")
            if old != new:
                failures.append(f"pin {name} {key}: {old} in release, {new} in grade")
        for layer in sorted(set(before["shapes"]) | set(after["shapes"])):
            old = before["shapes"].get(layer, [])
            new = after["shapes"].get(layer, [])
            if old == new:
                continue
            # list only the shapes the other file lacks, since a power pin can carry dozens
            common = Counter(old) & Counter(new)
            only_old = sorted((Counter(old) - common).elements())
            only_new = sorted((Counter(new) - common).elements())
            note = f" (shapes common to both: {sum(common.values())})" if common else ""
            failures.append(f"pin {name} layer {layer}: release {shape_list(only_old)} "
                            f"grade {shape_list(only_new)}{note}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="compare the footprint of two LEF abstracts of one block")
    parser.add_argument("release")
    parser.add_argument("grade")
    parser.add_argument("--macro", default="str_channel")
    arguments = parser.parse_args()

    try:
        release = read_lef(arguments.release, arguments.macro)
        grade = read_lef(arguments.grade, arguments.macro)
    except (OSError, LefError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    lines = []
    outline_failures, summary = compare_outline(release["outline"], grade["outline"])
    if outline_failures:
        lines += [f"FAIL {failure}" for failure in outline_failures]
    else:
        lines.append(f"PASS outline {summary}")

    pin_failures = compare_pins(release["pins"], grade["pins"])
    if pin_failures:
        lines += [f"FAIL {failure}" for failure in pin_failures]
    else:
        shapes = sum(len(found) for entry in release["pins"].values() for found in entry["shapes"].values())
        lines.append(f"PASS pins {len(release['pins'])} pins, {shapes} shapes")

    failures = len(outline_failures) + len(pin_failures)
    shown = 0
    for line in lines:
        if line.startswith("FAIL"):
            shown += 1
            if shown > FAIL_LINES:
                continue
        print(line)
    if failures > FAIL_LINES:
        print(f"FAIL {failures - FAIL_LINES} more differences not shown")

    print(f"NOTE OBS not compared: {release['obstructions']} shapes in release, "
          f"{grade['obstructions']} in grade")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
