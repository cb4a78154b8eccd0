#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="copy a LEF abstract with the first RECT of one pin shifted")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", help="pin to move, the first pin in the file by default")
parser.add_argument("--dx", type=Decimal, default=Decimal("0.054"), help="x shift in um")
parser.add_argument("--dy", type=Decimal, default=Decimal("0"), help="y shift in um")
arguments = parser.parse_args()

with open(arguments.source, encoding="utf-8") as handle:
    lines = handle.readlines()

# find the pin and its first RECT
name = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"] and len(words) > 1:
        if name is None and (arguments.pin is None or words[1] == arguments.pin):
            name = words[1]
    elif name is not None and words[:1] == ["END"] and words[1:2] == [name]:
        sys.exit(f"{arguments.source}: pin {name} has no RECT")
    elif name is not None and words[:1] == ["RECT"]:
        break
else:
    sys.exit(f"{arguments.source}: pin {arguments.pin or '(first)'} not found")

# shift the four corner numbers, keeping MASK and the line's indent
match = re.match(r"(\s*RECT\s+(?:MASK\s+\S+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", lines[index], re.DOTALL)
if not match:
    sys.exit(f"{arguments.source}:{index + 1}: cannot read RECT of pin {name}")
x0, y0, x1, y1 = (Decimal(value) for value in match.group(2, 3, 4, 5))
moved = [x0 + arguments.dx, y0 + arguments.dy, x1 + arguments.dx, y1 + arguments.dy]
lines[index] = match.group(1) + " ".join(str(value) for value in moved) + match.group(6)

with open(arguments.target, "w", encoding="utf-8") as handle:
    handle.writelines(lines)
print(f"pin {name} line {index + 1}: RECT {x0} {y0} {x1} {y1} moved to {' '.join(str(value) for value in moved)}")
