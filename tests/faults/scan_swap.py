#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_swap.py    Two flops of a scan chain trade places in the final netlist
# -----------------------------------------------------------------------------
"""A deliberate test bug, for the sign-off faults check.

Rewrites a stitched netlist in place so that flops 300 and 302 of chain 9
trade places: each takes the other's scan input and drives the other's
successor. The chain keeps its length, so only the scan shift check's test
of each flop's listed position can see it. Run from the repository root.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist", help="stitched netlist, rewritten in place")
parser.add_argument("--chains", default="build/flow/orfs/reports/asap7/tl1/base/scan_chains.txt")
args = parser.parse_args()

chain = []
for line in open(args.chains):
    fields = line.split()
    if line.startswith("#") or not fields or fields[0] != "9":
        continue
    chain.append(fields[4].replace("\\[", "[").replace("\\]", "]"))
if len(chain) < 304:
    sys.exit(f"scan_swap: chain 9 of {args.chains} holds {len(chain)} flops, fewer than 304")

text = open(args.netlist).read()


def scan_input(text, flop):
    found = re.search(rf"\\{re.escape(flop)} \s*\([^;]*?\.SI\(([^()]*)\)", text)
    if not found:
        sys.exit(f"scan_swap: no SI pin on {flop}")
    return found


def connect(text, flop, net):
    found = scan_input(text, flop)
    return text[:found.start(1)] + net + text[found.end(1):]


first, second = 300, 302
nets = {k: scan_input(text, chain[k]).group(1) for k in (first, first + 1, second, second + 1)}
text = connect(text, chain[first], nets[second])
text = connect(text, chain[second], nets[first])
text = connect(text, chain[first + 1], nets[second + 1])
text = connect(text, chain[second + 1], nets[first + 1])
open(args.netlist, "w").write(text)
print(f"scan_swap: {chain[first]} and {chain[second]} of chain 9 trade places in {args.netlist}")
