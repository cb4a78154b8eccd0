import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "netsim")
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "FLOW_HOME is not set"), "platforms", "asap7", "verilog", "stdcell")
MACRO_MODELS = [os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv"),
                os.path.join(ROOT, "tb", "models", "fakeregfile_64x64.sv")]

INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^=\s]+)\s*$")
WIRE = re.compile(r"\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*$")
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN = re.compile(r"^SDF")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Instance:
    def __init__(self, cell, name, pins, index):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.index = index


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.statements = [s for s in text.split(";") if s.strip()]
        if self.statements[-1].strip() == "endmodule":
            self.statements[-1] = "\nendmodule"
        self.instances = {}
        self.wires = set()
        self.drivers = {}
        self.aliases = {}
        for index, statement in enumerate(self.statements):
            first = statement.split(None, 1)[0] if statement.strip() else ""
            if first == "wire":
                match = WIRE.match(statement)
                if match:
                    self.wires.add(plain(match.group(1)))
                continue
            if first == "assign":
                match = ASSIGN.match(statement)
                if match:
                    self.aliases[plain(match.group(1))] = plain(match.group(2))
                continue
            if first in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            pins = dict(PIN.findall(match.group(3)))
            instance = Instance(match.group(1), plain(match.group(2)), pins, index)
            self.instances[instance.name] = instance
            for pin, net in pins.items():
                net = plain(net)
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.drivers[net] = (instance, pin)

    def net_of(self, instance, pin):
        return plain(instance.pins[pin])

    def driver(self, net):
        net = plain(net)
        while net in self.aliases:
            net = self.aliases[net]
        return self.drivers.get(net, (None, None))

    def through_buffers(self, net):
        # back through buffers and inverters
        inversions = 0
        instance, pin = self.driver(net)
        while instance is not None and pin == "Y" and "A" in instance.pins and len(instance.pins) == 2:
            if INVERTERS.match(instance.cell):
                inversions += 1
            elif not BUFFERS.match(instance.cell):
                break
            net = self.net_of(instance, "A")
            instance, pin = self.driver(net)
        return net, instance, pin, inversions

    def set_pin(self, instance, pin, net):
        statement = self.statements[instance.index]
        pattern = re.compile(r"\.%s\s*\([^()]*\)" % pin)
        statement, count = pattern.subn(lambda match: ".%s(%s)" % (pin, net), statement, count=1)
        if count != 1:
            raise RuntimeError("pin %s of %s not found" % (pin, instance.name))
        self.statements[instance.index] = statement
        instance.pins[pin] = net

    def add_wire(self, name):
        self.wires.add(name)
        self.statements.insert(self.first_instance(), "\n wire %s" % escaped(name))
        self.reindex()

    def add_instance(self, cell, name, pins):
        connections = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in pins.items())
        self.statements.insert(len(self.statements) - 1, "\n %s %s (%s)" % (cell, escaped(name), connections))
        self.reindex()

    def first_instance(self):
        return min(instance.index for instance in self.instances.values())

    def reindex(self):
        positions = {}
        for index, statement in enumerate(self.statements):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                positions[plain(match.group(2))] = index
        for name, instance in self.instances.items():
            instance.index = positions[name]

    def text(self):
        return ";".join(self.statements) + "\n"

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text())

    def write_simulation(self, path):
        # the kit's models are RVT only; an instance that shares a net's name
        # is renamed, since Verilog gives both one scope
        out = []
        for statement in self.statements:
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                out.append(statement)
                continue
            cell = match.group(1)
            name = plain(match.group(2))
            if PHYSICAL.match(cell):
                continue
            base = VT.sub("", cell)
            if re.match(r"(SDFH|DFFHQN)x[0-9]$", base):
                cell = "netsim_" + base
            elif VT.search(cell):
                cell = base + "_ASAP7_75t_R"
            if name in self.wires:
                name = name + "_cell"
            start = match.start(1)
            out.append(statement[:start] + cell + " " + escaped(name) + " (" + match.group(3) + ")")
        with open(path, "w") as handle:
            handle.write(";".join(out) + "\n")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[::2], words[1::2]))
                chains.append({"index": int(fields["chain"]), "domain": fields["domain"],
                               "length": int(fields["length"]), "flops": []})
            else:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
    return chains


def trace_chain(netlist, index):
    # scan_out back to scan_in
    flops = []
    inversions = 0
    net = "scan_out[%d]" % index
    for _ in range(100000):
        net, instance, pin, inverted = netlist.through_buffers(net)
        inversions += inverted
        if instance is None:
            return flops[::-1], inversions, net
        if pin != "QN" or "SI" not in instance.pins:
            return flops[::-1], inversions, "%s/%s" % (instance.name, pin)
        flops.append(instance.name)
        inversions += 1
        net = netlist.net_of(instance, "SI")
    raise RuntimeError("chain %d does not end" % index)


def simulation_sources():
    files = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    return files + MACRO_MODELS + [os.path.join(HERE, "cells.v")]


def run(command, log):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    return status, time.time() - start


def icarus(bench, netlist_path, work, name):
    image = os.path.join(work, name + ".vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", name + "_tb", "-I", work]
    command += [bench, netlist_path] + simulation_sources()
    status, seconds = run(command, os.path.join(work, name + "_build.log"))
    if status != 0:
        tail(os.path.join(work, name + "_build.log"))
        raise SystemExit("%s: icarus build failed" % name)
    print("%s: built in %.0f s" % (name, seconds))
    return image


def simulate(name, netlist_path, work, verdict, timeout=900):
    # verdict line decides
    os.makedirs(work, exist_ok=True)
    start = time.time()
    netlist = Netlist(netlist_path)
    simulation_netlist = os.path.join(work, "netlist.v")
    netlist.write_simulation(simulation_netlist)
    image = icarus(os.path.join(HERE, name + "_tb.sv"), simulation_netlist, work, name)
    log = os.path.join(work, name + "_sim.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.call(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print("FAIL  %s: simulation did not end in %d s" % (name, timeout))
        return 1
    passed = False
    with open(log) as handle:
        for line in handle:
            if line.startswith(("ok", "FAIL", "note", name.replace("_", "-") + ":")):
                sys.stdout.write(line)
            if line.strip() == verdict + " PASS":
                passed = True
            elif line.startswith(verdict):
                sys.stdout.write(line)
    seconds = time.time() - start
    if status != 0 or not passed:
        print("%s FAIL after %.0f s (simulator status %d), log in %s" % (name.replace("_", " "), seconds, status, log))
        return 1
    print("%s PASS in %.0f s" % (name.replace("_", " "), seconds))
    return 0


def tail(path, lines=30):
    with open(path) as handle:
        for line in handle.readlines()[-lines:]:
            sys.stdout.write(line)
