import argparse
import sys

import netlist as nl

FAULTS = ("scan-invert", "scan-cut", "eq-valid-reset", "half-divider-reset", "phy-phase-invert")


def register_behind(netlist, net):
    source, instance, pin, inversions = netlist.through_buffers(net)
    if instance is None or pin != "QN":
        raise SystemExit("no register drives %s" % net)
    return instance


def insert_inverter(netlist, instance, pin):
    wire = "netsim_fault_%s" % pin.lower()
    netlist.add_wire(wire)
    netlist.add_instance("INVx1_ASAP7_75t_R", "netsim_fault_inverter",
                         {"A": instance.pins[pin], "Y": wire})
    netlist.set_pin(instance, pin, wire)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    netlist = nl.Netlist(arguments.netlist)
    fault = arguments.fault

    if fault in ("scan-invert", "scan-cut"):
        flops, _, _ = nl.trace_chain(netlist, arguments.chain)
        position = len(flops) // 2
        victim = netlist.instances[flops[position]]
        if fault == "scan-invert":
            insert_inverter(netlist, victim, "SI")
            what = "link into flop %d of chain %d (%s) inverted" % (position, arguments.chain, victim.name)
        else:
            netlist.set_pin(victim, "SI", "1'b0")
            what = "link into flop %d of chain %d (%s) cut and tied low" % (position, arguments.chain, victim.name)

    elif fault == "eq-valid-reset":
        # register holds its own output
        victim = register_behind(netlist, "eq_valid")
        netlist.set_pin(victim, "D", victim.pins["QN"])
        what = "eq_valid register %s loses its reset, its input is its own output" % victim.name

    elif fault == "half-divider-reset":
        buffer = netlist.instances["u_clock_reset.u_half_buf.u_cell"]
        victim = register_behind(netlist, buffer.pins["A"])
        netlist.set_pin(victim, "D", victim.pins["QN"])
        what = "half divider %s loses its reset, it toggles from its start value" % victim.name

    else:
        victim = register_behind(netlist, "phy_phase")
        insert_inverter(netlist, victim, "D")
        what = "phy_phase register %s gets an inverted input" % victim.name

    netlist.write(arguments.out)
    print("damage: %s, written to %s" % (what, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
