import glob
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = os.path.join(root, "design.json")
key = sys.argv[1] if len(sys.argv) > 1 else "files"

if os.path.exists(design):
    with open(design) as handle:
        entries = json.load(handle).get(key) or []
elif key == "files":
    entries = sorted(os.path.relpath(name, root) for name in glob.glob(os.path.join(root, "rtl", "*.sv")))
else:
    entries = []

print(" ".join(entries))
