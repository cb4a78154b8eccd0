#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{source}: unbalanced group at {start}")


pins = []
for match in re.finditer(r"pin \(([^)]+)\) \{", text):
    end = group_end(text, match.start())
    body = text[match.start():end]
    if "direction : output;" in body:
        pins.append((match.group(1), match.start(), end))

for first, second in zip(pins, pins[1:]):
    body = text[first[1]:first[2]]
    timing = re.search(r"\n\s*timing \(\) \{", body)
    if timing:
        break
else:
    sys.exit(f"{source}: no two output pins with an arc to move")

start = first[1] + timing.start()
end = group_end(text, start)
arc = text[start:end]
insert = text.rindex("}", second[1], second[2])
moved = text[:start] + text[end:insert] + arc + text[insert:]
open(target, "w").write(moved)
print(f"arc of {first[0]} moved onto {second[0]}")
