#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py    Simulation models of the kit's cells from Liberty
# -----------------------------------------------------------------------------
"""Write Verilog models of the ASAP7 cells from their Liberty functions.

The clock gate has no function in Liberty and is left out: its model is
tb/models/clock_gates.sv. An existing file is kept.
"""

import argparse
import glob
import os
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_FLAVOURS = ["LVT", "SLVT", "RVT"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="Verilog file to write")
    args = parser.parse_args()
    if os.path.exists(args.out):
        return

    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in VT_FLAVOURS:
            libraries += glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_*.lib*")
    if not libraries:
        sys.exit(f"cell_models: no ASAP7 Liberty files under {FLOW_HOME}")

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {name}; " for name in sorted(libraries))
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {args.out}.part"], check=True)
    os.rename(args.out + ".part", args.out)


if __name__ == "__main__":
    main()
