import argparse
import os
import sys

import netlist as nl

PROBES = (("half_buffer", "u_clock_reset.u_half_buf.u_cell"),
          ("quarter_buffer", "u_clock_reset.u_qtr_buf.u_cell"),
          ("half_root", "u_clock_reset.u_half_mux.u_cell"),
          ("quarter_root", "u_clock_reset.u_qtr_mux.u_cell"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    netlist = nl.Netlist(arguments.netlist)
    lines = []
    for wire, instance in PROBES:
        if instance not in netlist.instances:
            print("FAIL  clock-phase: no instance %s in the netlist" % instance)
            return 1
        net = netlist.instances[instance].pins["Y"]
        lines.append("assign %s = dut.%s;" % (wire, net if net.endswith(" ") else net + " "))
        print("clock-phase: %s is %s/Y, net %s" % (wire, instance, nl.plain(net)))
    with open(os.path.join(arguments.work, "probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return nl.simulate("clock_phase", arguments.netlist, arguments.work, "CLOCK PHASE")


if __name__ == "__main__":
    sys.exit(main())
