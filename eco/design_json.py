#!/usr/bin/env python3
"""Writes the ECO's design JSON, which names the patched copy's files.

With a period, constraints and settings after the two folders, it writes a
speed grade's: the same files, with clk_core at the grade's period, which
the bench then runs at (signoff adds +period_ns from the first clock), and
the grade's functional constraints and flow settings.
"""

import json
import os
import sys

if len(sys.argv) not in (3, 6):
    sys.exit("usage: design_json.py COPY OUTPUT [PERIOD_NS SDC CONFIG]")
copy, output = sys.argv[1:3]
design = json.load(open(os.path.join(copy, "design.json")))


def moved(path):
    return os.path.join(copy, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
# the bench opens its cases by a path from the project's root, and the patch
# leaves them as released
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
if len(sys.argv) == 6:
    period_ns, sdc, config = float(sys.argv[3]), sys.argv[4], sys.argv[5]
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1 or design["clocks"][0] is not core[0]:
        sys.exit("design_json: clk_core is not the first clock")
    core[0]["period_ns"] = period_ns
    core[0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [sdc]
    design["flow"]["config"] = config
for path in [*design["files"], *design["bench"]["files"], design["spec"], design["model"],
             design["flow"]["config"], *design["flow"]["sdc"]]:
    if not os.path.exists(path):
        sys.exit(f"design_json: {path} is missing")
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
