import re
import sys
from collections import defaultdict


def unit_of(path):
    first = path.split(".")[0]
    if re.match(r"^lane\[\d+\]$", first):
        return "cordic lanes"
    return first if first.startswith("u_") else "(unnamed)"


gates = defaultdict(int)
flops = defaultdict(int)
unit = None

# generic gates from the per-module statistics before flattening
with open(sys.argv[1]) as handle:
    for line in handle:
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = header.group(1)
            unit = None if name == "design hierarchy" else unit_of(name.split("$str_channel.", 1)[-1]) if "$" in name else "(top)"
            continue
        count = re.match(r"^\s+(\d+)\s+(\$_\w+)", line)
        if unit and count:
            gates[unit] += int(count.group(1))

# mapped flops from the netlist, whose names keep their unit
with open(sys.argv[2]) as handle:
    for line in handle:
        cell = re.match(r"^\s+(?:DFF|SDF|ASYNC)\w*_ASAP7_75t_\w+ \\?(\S+)", line)
        if cell:
            flops[unit_of(cell.group(1))] += 1

units = sorted(set(gates) | set(flops), key=lambda name: gates[name], reverse=True)
print(f"{'unit':<20} {'gates':>8} {'flops':>7}")
for name in units:
    print(f"{name:<20} {gates[name]:>8} {flops[name]:>7}")
print(f"{'total':<20} {sum(gates.values()):>8} {sum(flops.values()):>7}")
