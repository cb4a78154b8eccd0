#!/usr/bin/env python3
# Registers, macros and ports keep their names through synthesis, gates and
# nets do not, and ABC restructures logic far from any RTL change. An endpoint
# counts as changed when random values on the register outputs, macro outputs
# and input ports, shared by name, give it other values in the two netlists.
# The equivalence check at sign-off proves the result.

import argparse
import gzip
import hashlib
import random
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
CELL_START = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def db_name(text):
    """The name that OpenROAD gives an escaped Verilog identifier."""
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", text[1:].strip())
    return text


class Netlist:
    def __init__(self, path, directions, functions):
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        cell = None
        with open(path) as handle:
            for line in handle:
                if cell is None:
                    match = PORT.match(line)
                    if match:
                        kind, high, low, name = match.groups()
                        bits = [name] if high is None else \
                            [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                        (self.inputs if kind == "input" else self.outputs).update(bits)
                        continue
                    match = CELL_START.match(line)
                    if match and match.group(1) not in ("module", "wire", "input", "output"):
                        cell = {"master": match.group(1), "name": db_name(match.group(2)), "pins": {}}
                    continue
                match = PIN.match(line)
                if match:
                    pin, value = match.groups()
                    value = value.strip()
                    if value.startswith("{"):
                        bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            cell["pins"][f"{pin}[{index}]"] = bit
                    else:
                        cell["pins"][pin] = net_name(value)
                    continue
                if line.strip() == ");":
                    master = directions.get(cell["master"])
                    if master is None:
                        sys.exit(f"cones: no LEF for {cell['master']}")
                    cell["out"] = [pin for pin in cell["pins"] if master.get(pin) == "output"]
                    for pin in cell["out"]:
                        self.driver[cell["pins"][pin]] = (cell["name"], pin)
                    self.cells[cell["name"]] = cell
                    cell = None
        self.keys = {}
        self.values = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["master"]))

    def key(self, net):
        """Structural key of a net, with gates named by master and pin only."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            text = self.leaf(top)
            if text is not None:
                self.keys[top] = text
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell = self.cells[name]
            inputs = [(p, n) for p, n in sorted(cell["pins"].items()) if p not in cell["out"]]
            waiting = [n for _, n in inputs if n not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            body = cell["master"] + "." + pin + "(" + ",".join(p + "=" + self.keys[n] for p, n in inputs) + ")"
            self.keys[top] = hashlib.sha1(body.encode()).hexdigest()[:20]
            stack.pop()
        return self.keys[net]

    def value(self, net, width, seed):
        """Bit-parallel value of a net under random leaf values."""
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            text = self.leaf(top)
            if text is not None:
                if text.startswith("const:"):
                    self.values[top] = mask if text.endswith("1") else 0
                else:
                    number = int(hashlib.sha1(f"{seed}:{text}".encode()).hexdigest(), 16)
                    self.values[top] = random.Random(number).getrandbits(width)
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell = self.cells[name]
            inputs = {p: n for p, n in cell["pins"].items() if p not in cell["out"]}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get(cell["master"], {}).get(pin)
            if function is None:
                sys.exit(f"cones: no function for {cell['master']}/{pin}")
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = eval(function, {"__builtins__": {}}, scope) & mask
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        if re.fullmatch(r"\d+'[bh][01]", net):
            return "const:" + net[-1]
        if net not in self.driver:
            if net in self.inputs:
                return "port:" + net
            return "undriven:" + net
        name, pin = self.driver[net]
        if self.sequential(name):
            return "reg:" + name + ":" + pin
        return None

    def endpoints(self):
        """Every register, clock gate and macro input, and every output port."""
        points = {}
        for name, cell in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in cell["pins"].items():
                if pin not in cell["out"]:
                    points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def cone(self, nets):
        """Gates in the fan-in of the nets, up to registers, macros and ports."""
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            cell = self.cells[name]
            stack.extend(n for p, n in cell["pins"].items() if p not in cell["out"])
        return sorted(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    old = Netlist(args.old, directions, functions)
    new = Netlist(args.new, directions, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()

    removed = sorted(name for name in old.cells if old.sequential(name) and name not in new.cells)
    if removed:
        sys.exit("cones: registers or macros removed: " + " ".join(removed))
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("cones: the ports differ")

    # structure first, then four rounds of 1,024 random patterns
    restructured = []
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append(point)
        elif old.key(old_points[point]) != new.key(net):
            restructured.append(point)
    for seed in range(4):
        old.values = {}
        new.values = {}
        for point in restructured:
            if point not in changed and \
                    old.value(old_points[point], 1024, seed) != new.value(new_points[point], 1024, seed):
                changed.append(point)
    changed.sort()
    clock_pins = [point for point in changed if point[1] in ("CLK",) and point[0] in old.cells]
    if clock_pins:
        sys.exit("cones: clock pins changed: " + " ".join(f"{n}/{p}" for n, p in clock_pins))
    added = sorted(name for name in new.cells if new.sequential(name) and name not in old.cells)

    # a new register takes the clock leaf of a kept register on the same clock,
    # one that feeds its own cone where there is one
    clock_of = {}
    for name in added:
        clock = new.cells[name]["pins"].get("CLK")
        peers = [other for other, cell in sorted(new.cells.items())
                 if other in old.cells and new.sequential(other) and cell["pins"].get("CLK") == clock]
        if not peers:
            sys.exit(f"cones: no kept register shares the clock of {name}")
        feeding = set()
        for gate in new.cone([new.cells[name]["pins"]["D"]]):
            for pin, net in new.cells[gate]["pins"].items():
                leaf = new.leaf(net) or ""
                if leaf.startswith("reg:"):
                    feeding.add(leaf.split(":")[1])
        clock_of[name] = next((peer for peer in peers if peer in feeding), peers[0])

    gates = new.cone(new_points[point] for point in changed if point[1] != "CLK")
    net_ids = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf.startswith("reg:") and leaf.split(":")[1] in added:
                pass
            elif leaf.startswith("undriven:"):
                sys.exit(f"cones: undriven net {net} in a changed cone")
            else:
                return leaf
        if net not in net_ids:
            net_ids[net] = f"net:{len(net_ids)}"
        return net_ids[net]

    lines = []
    for name in added:
        cell = new.cells[name]
        pins = " ".join(f"{pin}={reference(net)}" for pin, net in sorted(cell["pins"].items()) if pin != "CLK")
        lines.append(f"register {name} {cell['master']} clock_of={clock_of[name]} {pins}")
    for index, name in enumerate(gates):
        cell = new.cells[name]
        pins = " ".join(f"{pin}={reference(net)}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"gate {args.prefix}{index} {cell['master']} {pins}")
    for point in changed:
        name, pin = point
        if name in added or pin == "CLK":
            continue
        lines.append(f"endpoint {name} {pin} {reference(new_points[point])}")

    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"cones: {len(old.cells)} cells before, {len(new.cells)} after")
    print(f"cones: {len(restructured)} endpoints restructured, {len(changed)} changed, "
          f"{len(added)} registers added, {len(gates)} gates to copy")
    for name, pin in changed:
        print(f"cones:   {name}/{pin}")


if __name__ == "__main__":
    main()
