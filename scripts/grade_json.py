#!/usr/bin/env python3
"""Writes a speed grade's design JSON: the release's files, with clk_core at
the grade's period (the bench runs at the first clock's period) and the
grade's functional constraints and flow settings."""

import json
import os
import sys

if len(sys.argv) != 5:
    sys.exit("usage: grade_json.py OUTPUT PERIOD_NS SDC CONFIG")
output, period_ns, sdc, config = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
design = json.load(open("design.json"))

core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    sys.exit("grade_json: clk_core is not the first clock")
core[0]["period_ns"] = period_ns
core[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [sdc]
design["flow"]["config"] = config

for path in [*design["files"], *design["bench"]["files"], design["spec"], design["model"],
             design["flow"]["config"], *design["flow"]["sdc"]]:
    if not os.path.exists(path):
        sys.exit(f"grade_json: {path} is missing")
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
