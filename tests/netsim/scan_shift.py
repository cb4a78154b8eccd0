import argparse
import os
import subprocess
import sys
import time

import netlist as nl

MARGIN = 64
TIMEOUT = 1800


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def chain_pattern(index, length):
    # a 16-bit maximal lfsr with a seed of its own for every chain, so that
    # neither a shifted copy nor another chain's stream matches it
    state = (0xace1 + 0x0b3d * index) & 0xffff or 1
    bits = []
    for _ in range(length):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits


def structure(netlist, chains, failures):
    for chain in chains:
        index = chain["index"]
        flops, inversions, start = nl.trace_chain(netlist, index)
        problems = []
        if start != "scan_in[%d]" % index:
            problems.append("starts at %s" % start)
        if len(flops) != chain["length"]:
            problems.append("%d flops, the list has %d" % (len(flops), chain["length"]))
        if len(chain["flops"]) != chain["length"]:
            problems.append("the list names %d flops for length %d" % (len(chain["flops"]), chain["length"]))
        if flops != chain["flops"]:
            wrong = sum(1 for a, b in zip(flops, chain["flops"]) if a != b)
            problems.append("order differs from the list at %d places" % (wrong + abs(len(flops) - len(chain["flops"]))))
        if inversions % 2 != chain["length"] % 2:
            problems.append("an inverting stage besides the flops")
        state = "FAIL" if problems else "ok"
        print("%-5s structure chain %2d %-8s %3d flops, %3d inverting stages %s" % (
            state, index, chain["domain"], len(flops), inversions, "; ".join(problems)))
        if problems:
            failures.append("structure of chain %d" % index)


def coverage(netlist, chains, failures):
    scan = {name for name, instance in netlist.instances.items() if nl.SCAN.match(instance.cell)}
    plain_flops = [name for name, instance in netlist.instances.items()
                   if nl.SEQUENTIAL.match(instance.cell) and name not in scan]
    listed = [name for chain in chains for name in chain["flops"]]
    missing = scan - set(listed)
    repeated = len(listed) - len(set(listed))
    state = "FAIL" if missing or repeated or len(plain_flops) != 2 else "ok"
    print("%-5s coverage: %d scan flops, %d in no chain, %d listed twice, %d registers without scan (%s)" % (
        state, len(scan), len(missing), repeated, len(plain_flops), ", ".join(sorted(plain_flops)[:4])))
    if state == "FAIL":
        failures.append("chain coverage")


def measured_delay(sent, seen, limit):
    # best fit for the report
    best = (-1, 0, 0)
    for delay in range(1, limit):
        for inverted in (0, 1):
            score = sum(1 for k in range(delay, len(seen)) if seen[k] == str(sent[k - delay] ^ inverted))
            if score > best[0]:
                best = (score, delay, inverted)
    return best


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    failures = []
    start = time.time()

    chains = nl.read_chains(arguments.chains)
    if len(chains) != 24 or sorted(chain["index"] for chain in chains) != list(range(24)):
        print("FAIL  the chain list holds %d chains, not 0 to 23" % len(chains))
        return 1
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + MARGIN
    print("scan: %d chains, %d to %d flops, %d shift cycles" % (
        len(chains), min(chain["length"] for chain in chains), longest, cycles))

    netlist = nl.Netlist(arguments.netlist)
    structure(netlist, chains, failures)
    coverage(netlist, chains, failures)

    simulation_netlist = os.path.join(arguments.work, "netlist.v")
    netlist.write_simulation(simulation_netlist)
    bench = os.path.join(nl.HERE, "scan_shift_tb.sv")
    image = nl.icarus(bench, simulation_netlist, arguments.work, "scan_shift")

    patterns = [chain_pattern(chain["index"], cycles) for chain in sorted(chains, key=lambda c: c["index"])]
    pattern_path = os.path.join(arguments.work, "pattern.hex")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[index][cycle] << index for index in range(24))
            handle.write("%06x\n" % word)

    record_path = os.path.join(arguments.work, "record.txt")
    if os.path.exists(record_path):
        os.remove(record_path)
    log = os.path.join(arguments.work, "scan_shift_sim.log")
    simulation_start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.call(["vvp", "-n", image, "+pattern=" + pattern_path,
                                      "+record=" + record_path, "+cycles=%d" % cycles],
                                     stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print("FAIL  simulation did not end in %d s" % TIMEOUT)
        return 1
    print("scan: simulated in %.0f s" % (time.time() - simulation_start))
    with open(log) as handle:
        done = any(line.startswith("SCAN DONE") for line in handle)
    if status != 0 or not done or not os.path.exists(record_path):
        nl.tail(log)
        print("FAIL  simulation did not finish (status %d)" % status)
        return 1

    with open(record_path) as handle:
        record = [line.strip() for line in handle if line.strip()]
    if len(record) != cycles + 1 or any(len(line) != 24 for line in record):
        print("FAIL  record has %d lines, expected %d" % (len(record), cycles + 1))
        return 1

    # record[k] follows k rising edges, so a chain of length L shows bit k - L
    for chain in sorted(chains, key=lambda c: c["index"]):
        index = chain["index"]
        length = chain["length"]
        inverted = length % 2
        seen = [line[23 - index] for line in record]
        sent = patterns[index]
        wrong = [k for k in range(length, cycles + 1) if seen[k] != str(sent[k - length] ^ inverted)]
        unknown = sum(1 for k in range(length, cycles + 1) if seen[k] not in "01")
        if wrong:
            score, delay, polarity = measured_delay(sent, seen, 2 * length + 2)
            print("FAIL  shift chain %2d: %d of %d bits wrong (%d unknown); best fit %d cycles %s, %d bits agree" % (
                index, len(wrong), cycles + 1 - length, unknown, delay,
                "inverted" if polarity else "not inverted", score))
            failures.append("shift of chain %d" % index)
        else:
            print("ok    shift chain %2d: %d bits back after %d cycles, %s" % (
                index, cycles + 1 - length, length, "inverted" if inverted else "not inverted"))

    seconds = time.time() - start
    if failures:
        print("scan shift FAIL: %d problems (%s) in %.0f s" % (len(failures), ", ".join(failures[:6]), seconds))
        return 1
    print("scan shift PASS: 24 chains in %.0f s" % seconds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
