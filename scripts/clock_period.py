#!/usr/bin/env python3
"""Prints a clock's period in ns from a limits file."""

import sys
import tomllib

limits_file, name = sys.argv[1:3]
with open(limits_file, "rb") as handle:
    limits = tomllib.load(handle)
periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", []) if name in clock["name"]]
if len(periods) != 1:
    sys.exit(f"clock_period: {name} is given {len(periods)} times in {limits_file}")
print(periods[0])
