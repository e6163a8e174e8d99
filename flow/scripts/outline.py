#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# outline.py    Die and core outline from the synthesized area
# -----------------------------------------------------------------------------

import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_STEP_X = 0.108
CORE_STEP_Y = 2.160

parser = argparse.ArgumentParser(description="Write DIE_AREA and CORE_AREA for the flow.")
parser.add_argument("--netlist", required=True, nargs="+")
parser.add_argument("--top", default="tl1")
parser.add_argument("--lib", nargs="+", default=[], help="Liberty files; cells they lack take their LEF size")
parser.add_argument("--lef", nargs="+", default=None, help="cell and macro LEFs; default: the kit's")
parser.add_argument("--utilization", type=float, default=0.46)
parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
parser.add_argument("--margin", type=float, default=2.16, help="die edge to core, um")
# The outline was fixed at the RTL freeze, 46% at 1.5:1 for the netlist of
# then, together with the pin order.
parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), default=[272.592, 183.600],
                    help="frozen core outline in um, kept whatever the netlist's area")
parser.add_argument("--free", action="store_true", help="size the core from the netlist instead")
parser.add_argument("-o", "--output", default="build/flow/outline.mk")
args = parser.parse_args()

if args.lef is None:
    lef_folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    args.lef = [str(lef_folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    args.lef += [str(lef_folder / "fakeram_256x128.lef"), str(lef_folder / "fakeregfile_128x64.lef")]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Cell areas
liberty_area = {}
for path in args.lib:
    cell = None
    with open_text(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and cell and cell not in liberty_area:
                liberty_area[cell] = float(found.group(1))

lef_size = {}
lef_class = {}
for path in args.lef:
    macro = None
    with open_text(path) as text:
        for line in text:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*CLASS\s+(\w+)", line)
            if found and macro and macro not in lef_class:
                lef_class[macro] = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                lef_size[macro] = (float(found.group(1)), float(found.group(2)))

# Netlist instances
modules = {}
current = None
instance_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(")
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}
for path in args.netlist:
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                current = modules.setdefault(found.group(1), Counter())
                continue
            found = instance_re.match(line)
            if found and current is not None and found.group(1) not in keywords:
                current[found.group(1)] += 1

if args.top not in modules:
    sys.exit(f"outline: module {args.top} not found in the netlist")


def flatten(name, scale, totals):
    for master, number in modules[name].items():
        if master in modules:
            flatten(master, scale * number, totals)
        else:
            totals[master] += scale * number


masters = Counter()
flatten(args.top, 1, masters)

# Scan twins
# Every plain flop is swapped for its scan twin after the floorplan, so it is
# counted at the twin's area here.
def placed_area(master):
    if master in liberty_area and lef_class.get(master) != "BLOCK":
        return liberty_area[master]
    if master in lef_size:
        width, height = lef_size[master]
        return width * height
    sys.exit(f"outline: no area for {master}")


cell_area = 0.0
scan_area = 0.0
macro_area = 0.0
macro_count = 0
for master, number in masters.items():
    if lef_class.get(master) == "BLOCK":
        macro_area += number * placed_area(master)
        macro_count += number
        continue
    area = placed_area(master)
    cell_area += number * area
    twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
    if twin != master:
        scan_area += number * (placed_area(twin) - area)

# Core and die
# The height steps by 2.16 um, the least common multiple of the row height
# and the M4 pitch, so that macros flush with the north edge keep their M4
# pins on track. The width then takes up the rounding.
total = cell_area + scan_area + macro_area
core_area = total / args.utilization
core_height = round(math.sqrt(core_area / args.aspect) / CORE_STEP_Y) * CORE_STEP_Y
core_width = math.ceil(core_area / core_height / CORE_STEP_X) * CORE_STEP_X

# The banks hang from the north edge over the reorder row, which stands on
# the output band: 84 + 33.6 + 15.12 um, and 7.56 um of rows between them.
# A smaller netlist gets this outline and a lower utilization.
lowest = math.ceil((84.0 + 33.6 + 15.12 + 7.56) / CORE_STEP_Y - 1e-9) * CORE_STEP_Y
if core_height < lowest:
    print(f"outline: {core_height:.2f} um at {100 * args.utilization:.0f}% is too low for the banks over "
          f"the reorder row; the core is raised to {lowest:.2f} um")
    core_height = lowest
    core_width = math.ceil(core_height * args.aspect / CORE_STEP_X) * CORE_STEP_X

# A frozen outline keeps the die and the pin order that integration holds,
# and the utilization follows the netlist.
if not args.free:
    core_width, core_height = args.core
    if (abs(core_width / CORE_STEP_X - round(core_width / CORE_STEP_X)) > 1e-6
            or abs(core_height / CORE_STEP_Y - round(core_height / CORE_STEP_Y)) > 1e-6):
        sys.exit(f"outline: a core of {core_width} x {core_height} um is off the 0.108 x 2.16 um steps")
    if core_height < lowest:
        sys.exit(f"outline: a core {core_height:.2f} um high is too low for the banks over the reorder row")
margin = round(args.margin / CORE_STEP_X) * CORE_STEP_X
if abs(margin / ROW_HEIGHT - round(margin / ROW_HEIGHT)) > 1e-6:
    sys.exit("outline: the margin must be a whole number of rows and of 0.108 um")
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
utilization = total / (core_width * core_height)

summary = [
    ("standard cells", f"{sum(n for m, n in masters.items() if lef_class.get(m) != 'BLOCK')}"),
    ("cell area um2", f"{cell_area:.1f}"),
    ("scan twin delta um2", f"{scan_area:.1f}"),
    ("macros", f"{macro_count}"),
    ("macro area um2", f"{macro_area:.1f}"),
    ("core um", f"{core_width:.3f} x {core_height:.3f}"),
    ("die um", f"{die_width:.3f} x {die_height:.3f}"),
    ("utilization", f"{100 * utilization:.2f} %"),
]
for name, value in summary:
    print(f"{name:22s} {value}")

output = Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
with open(output, "w") as text:
    text.write("# Written by flow/scripts/outline.py\n")
    for name, value in summary:
        text.write(f"# {name:22s} {value}\n")
    text.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
    text.write(f"export CORE_AREA = {margin:.3f} {margin:.3f} "
               f"{margin + core_width:.3f} {margin + core_height:.3f}\n")
