#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py    Scan shift simulation of a netlist in Poppy
# -----------------------------------------------------------------------------
"""Shift a distinct pattern through every scan chain of a netlist in Poppy.

signoff/scripts/scan_bench.py writes the bench from the flow's chain
listing, and signoff/scripts/cell_models.py the cells' models. The check passes when Poppy exits 0 and the bench
prints SCAN PASS. Every flop starts unknown.
"""

import argparse
import glob
import os
import subprocess
import sys

CHAINS = "build/flow/orfs/reports/asap7/tl1/base/scan_chains.txt"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="stitched netlist of tl1")
    parser.add_argument("--chains", default=CHAINS, help="chain listing of the flow")
    parser.add_argument("--out", default="build/checks/scan", help="work folder")
    args = parser.parse_args()

    cells = os.path.join(args.out, "cells.v")
    bench = subprocess.run([sys.executable, "signoff/scripts/scan_bench.py", args.netlist,
                            "--chains", args.chains, "--out", args.out])
    library = subprocess.run([sys.executable, "signoff/scripts/cell_models.py", cells])
    if bench.returncode != 0 or library.returncode != 0:
        sys.exit("scan: FAIL, no bench")

    models = ["tb/models/clock_gates.sv"] + sorted(glob.glob("rtl/models/*.sv"))
    command = ["poppy", "sim", "--top", "tl1_scan_tb", "--timescale", "1ns/1ps",
               "--threads", "4", "--build-threads", "4",
               "--cache", os.path.join(args.out, "cache"), cells,
               *models, args.netlist, os.path.join(args.out, "tl1_scan_tb.sv")]
    log = os.path.join(args.out, "scan.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)

    lines = [line.rstrip() for line in open(log)]
    for line in lines[-25:]:
        print(line)
    if result.returncode != 0 or "SCAN PASS" not in lines:
        sys.exit(f"scan: FAIL (Poppy exit {result.returncode}, log {log})")
    print(f"scan: PASS ({log})")


if __name__ == "__main__":
    main()
