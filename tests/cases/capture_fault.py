#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# capture_fault.py    Final netlist with one gate of a capture cone inverted
# -----------------------------------------------------------------------------
"""Write a copy of the final netlist with one gate swapped for its complement.

The gate drives the D pin of a core chain flop whose clock is not gated in
the synthesized netlist, so every capture on clk takes the inverted value.
The first such flop in chain order is taken. The gate keeps its drive and
pins (AND2x2 becomes NAND2x2, for example).
"""

import argparse
import re
import sys

sys.path.insert(0, "signoff/scripts")
from scan_bench import read_chains

CHAINS = "build/flow/orfs/reports/asap7/tl1/base/scan_chains.txt"
PAIRS = [("AND2x2", "NAND2x2"), ("OR2x2", "NOR2x2"), ("AND3x1", "NAND3x1"), ("AND3x2", "NAND3x2"),
         ("OR3x1", "NOR3x1"), ("OR3x2", "NOR3x2"), ("XOR2xp5", "XNOR2xp5"), ("XOR2x1", "XNOR2x1"),
         ("XOR2x2", "XNOR2x2")]
COMPLEMENT = {a: b for a, b in PAIRS} | {b: a for a, b in PAIRS}
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        instances[name.lstrip("\\")] = (cell, name, dict(PIN.findall(pins)), match.start())
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final netlist of tl1")
    parser.add_argument("reference", help="synthesized netlist of tl1")
    parser.add_argument("--chains", default=CHAINS, help="chain listing of the flow")
    parser.add_argument("--out", required=True, help="netlist to write")
    args = parser.parse_args()

    text = open(args.netlist).read()
    final = read_instances(text)
    reference = read_instances(open(args.reference).read())
    drivers = {pins["Y"].strip(): name for name, (cell, _, pins, _) in final.items() if "Y" in pins}

    for c, chain in sorted(read_chains(args.chains).items()):
        if chain["clock"] != "clk":
            continue
        for flop, _ in chain["flops"]:
            if flop not in reference or reference[flop][2].get("CLK", "").strip() != "clk":
                continue
            gate = drivers.get(final[flop][2].get("D", "").strip())
            if gate is None:
                continue
            cell, token, _, offset = final[gate]
            kind, _, library = cell.partition("_")
            if kind not in COMPLEMENT:
                continue
            swapped = f"{COMPLEMENT[kind]}_{library}"
            head = text[offset:offset + 200]
            edited = head.replace(cell, swapped, 1)
            open(args.out, "w").write(text[:offset] + edited + text[offset + 200:])
            print(f"capture fault: {gate} {cell} -> {swapped}, drives D of {flop}")
            return
    sys.exit("capture fault: no gate of a complement pair drives an ungated core flop")


if __name__ == "__main__":
    main()
