import argparse
import os
import sys

import netlist as nl


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # registers still unknown at the end, for the report
    netlist = nl.Netlist(arguments.netlist)
    lines = []
    registers = 0
    for name, instance in sorted(netlist.instances.items()):
        if nl.SEQUENTIAL.match(instance.cell) and instance.pins.get("QN", "").strip():
            net = instance.pins["QN"]
            lines.append('if ($isunknown(dut.%s)) begin unknown++; $display("x     %%s", "%s"); end'
                         % (net if net.endswith(" ") else net + " ", name))
            registers += 1
    lines.append('$display("note  %%0d of %d registers unknown at the end, listed in the log", unknown);' % registers)
    with open(os.path.join(arguments.work, "registers.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return nl.simulate("four_state", arguments.netlist, arguments.work, "FOUR STATE")


if __name__ == "__main__":
    sys.exit(main())
