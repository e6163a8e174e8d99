#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_net_resistance.py    One leaf clock net made resistive in a SPEF
# -----------------------------------------------------------------------------
"""A deliberate test bug, for the sign-off faults check.

Rewrites a SPEF in place with every resistance of one leaf net of the clock
tree (the clknet_* net with the most loads) multiplied by a factor, as a
wire on a far thinner layer would give. Its registers then arrive late, and
the clock-tree check must report the skew over its limit.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("spef", help="SPEF of the final layout, rewritten in place")
parser.add_argument("--factor", type=float, default=100.0)
args = parser.parse_args()

lines = open(args.spef).read().split("\n")

# The name map gives the clock tree's nets their numbers
names = {}
for line in lines:
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
    match = re.match(r"^\*(\d+) (clknet_\S+)$", line)
    if match:
        names["*" + match.group(1)] = match.group(2)
if not names:
    sys.exit(f"clock_net_resistance: no clknet_ net in the name map of {args.spef}")

# Each clock net's load count and resistor lines
nets = {}
current = None
section = None
for index, line in enumerate(lines):
    if line.startswith("*D_NET "):
        key = line.split()[1]
        current = key if key in names else None
        if current:
            nets[current] = {"loads": 0, "resistors": []}
        section = None
    elif current is None:
        continue
    elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
        section = line.strip()
    elif line.startswith("*END"):
        current = None
    elif section == "*CONN" and line.startswith("*I ") and " I " in line:
        nets[current]["loads"] += 1
    elif section == "*RES" and line.strip():
        nets[current]["resistors"].append(index)

key = max(nets, key=lambda k: (nets[k]["loads"], k))
if not nets[key]["resistors"]:
    sys.exit(f"clock_net_resistance: {names[key]} has no resistors")
for index in nets[key]["resistors"]:
    fields = lines[index].split()
    fields[-1] = f"{float(fields[-1]) * args.factor:.4f}"
    lines[index] = " ".join(fields)
open(args.spef, "w").write("\n".join(lines))
print(f"clock_net_resistance: {names[key]} ({nets[key]['loads']} loads, "
      f"{len(nets[key]['resistors'])} resistors) times {args.factor:g} in {args.spef}")
