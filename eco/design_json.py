#!/usr/bin/env python3
"""Writes the ECO's design JSON, which names the patched copy's files."""

import json
import os
import sys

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
for path in [*design["files"], *design["bench"]["files"], design["spec"], design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"design_json: {path} is missing")
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
