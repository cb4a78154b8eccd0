#!/usr/bin/env python3
"""Lists where two sets of the block's Liberty views differ, arc by arc."""

import glob
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|[{}();:,]|[-+.\deE]+')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_arcs(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    scale = 1.0
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if unit:
        scale = {"ps": 1.0, "ns": 1000.0}[unit.group(1)]
    arcs = {}
    stack = []
    attributes = [{}]
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            argument = " ".join(t.strip('"') for t in tokens[index + 2:end] if t != ",")
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                stack.append((token, argument))
                attributes.append({})
                index = end + 2
                continue
            if token == "values":
                numbers = [float(v) * scale for t in tokens[index + 2:end] for v in t.strip('"').split(",") if v.strip()]
                attributes[-1]["values"] = numbers
            index = end + 1
            continue
        if index + 2 < len(tokens) and tokens[index + 1] == ":":
            attributes[-1][token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if token == "}":
            group, argument = stack.pop()
            inner = attributes.pop()
            if group in TABLES and "values" in inner:
                pin = next((a for g, a in reversed(stack) if g in ("pin", "bus")), "")
                timing = attributes[-1]
                key = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                       timing.get("timing_sense", ""), group)
                arcs[key] = inner["values"]
            index += 1
            continue
        index += 1
    return arcs


def main():
    old_dir, new_dir = sys.argv[1:3]
    names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(old_dir, "*.lib")))
    if not names:
        sys.exit(f"lib_diff: no Liberty views in {old_dir}")
    failed = False
    for name in names:
        new_path = os.path.join(new_dir, name)
        if not os.path.exists(new_path):
            print(f"{name}: missing from {new_dir}")
            failed = True
            continue
        old = read_arcs(os.path.join(old_dir, name))
        new = read_arcs(new_path)
        if not old:
            print(f"{name}: no arcs read")
            failed = True
            continue
        only_old = sorted(set(old) - set(new))
        only_new = sorted(set(new) - set(old))
        changes = []
        for key in sorted(set(old) & set(new)):
            if len(old[key]) != len(new[key]):
                changes.append((float("inf"), key))
                continue
            largest = max(abs(a - b) for a, b in zip(old[key], new[key]))
            if largest > 0.005:
                changes.append((largest, key))
        changes.sort(reverse=True)
        print(f"{name}: {len(old)} tables, {len(changes)} differ by more than 0.005 ps, "
              f"{len(only_old)} only in the release, {len(only_new)} only in the ECO")
        for largest, key in changes[:10]:
            pin, related, kind, sense, table = key
            print(f"  {pin:<20} {related:<10} {kind:<16} {table:<16} {largest:8.2f} ps")
        for key in only_old[:5]:
            print(f"  only in the release: {' '.join(key)}")
        for key in only_new[:5]:
            print(f"  only in the ECO: {' '.join(key)}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
