#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eqcheck.py    Prove a tl1 netlist equal to the RTL with eqcheck
# -----------------------------------------------------------------------------
"""Prove a netlist of the flow equal to the RTL.

The reference is written by gatesyn from the RTL, and the job compares in
functional mode: scan_en is held low and the scan outputs, which the RTL ties
low, are taken off both designs. eqcheck refuses paths through links and
inputs in its own folder, so it runs in the real path of WORK_DIR with its
inputs in WORK_DIR/in.

The placement copies a clock gate whose registers spread, one copy for each
tile of them (flow/scripts/gate_clones.tcl), and names each copy after its
gate with _copyN. eqcheck finds no relation between the registers behind such
copies within its budget, so before the proof each copy is checked against
its gate: the same cell, and the same clock, enable and test enable, each
followed back through buffers to the net that drives them. A copy that fails
stops the run. The copies then pass and the copies' registers are clocked
from the gate itself, which behaves alike, since a gate and its copy see the
same inputs. --copies-only runs that check alone on a netlist.
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
CLOCKS = ["clk", "reg_clk", "tck"]
RESETS = {"rst_n": 0, "reg_rst_n": 0, "trst_n": 0}
SCAN_OUTPUT = "scan_out"

# Findings of the reference under which an x of the RTL may take any value
# that serves, as gatesyn's manual asks for.
FREE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def kit_libraries():
    libs = []
    for vt in ("LVT", "SLVT"):
        libs += sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*")))
    return [os.path.realpath(lib) for lib in libs]


def drop_output(text, port):
    """Turn an output port of the netlist's top into an inner wire."""
    header = re.search(r"module\s+tl1\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck.py: no module tl1 in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck.py: the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"eqcheck.py: no single output declaration of {port}")
    return text


STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
COPY = re.compile(r"^(.*)_copy([0-9]+)$")


def merge_gate_copies(text):
    """Check each clock-gate copy against its gate and merge it into the gate.

    Returns the netlist without the copies, and the number of copies."""
    module = re.search(r"(module\s+tl1\b.*?;)(.*?)(\bendmodule)", text, re.S)
    if not module:
        sys.exit("eqcheck.py: no module tl1 in the netlist")
    statements = module.group(2).split(";")
    cells = {}
    buffers = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = dict(CONNECTION.findall(match.group(3)))
        name = match.group(2).lstrip("\\")
        cells[name] = (match.group(1), pins, index)
        if match.group(1).startswith("BUF") and "A" in pins and "Y" in pins:
            buffers[pins["Y"]] = pins["A"]

    def root(net):
        seen = set()
        while net in buffers and net not in seen:
            seen.add(net)
            net = buffers[net]
        return net

    renamed = {}
    dropped = set()
    for name, (cell, pins, index) in cells.items():
        match = COPY.match(name)
        if not cell.startswith("ICG") or not match:
            continue
        gate = cells.get(match.group(1))
        if gate is None:
            sys.exit(f"eqcheck.py: clock-gate copy {name} has no gate {match.group(1)}")
        if gate[0] != cell:
            sys.exit(f"eqcheck.py: clock-gate copy {name} is a {cell}, its gate a {gate[0]}")
        for pin in ("CLK", "ENA", "SE"):
            if root(pins.get(pin, "")) != root(gate[1].get(pin, "")):
                sys.exit(f"eqcheck.py: clock-gate copy {name} has {pin} from {root(pins.get(pin, ''))}, "
                         f"its gate from {root(gate[1].get(pin, ''))}")
        renamed[pins["GCLK"]] = gate[1]["GCLK"]
        dropped.add(index)

    def rename(connection):
        net = connection.group(2)
        return f".{connection.group(1)}({renamed.get(net, net)}{' ' if renamed.get(net, net).startswith(chr(92)) else ''})"

    kept = []
    for index, statement in enumerate(statements):
        if index in dropped:
            continue
        declared = re.match(r"^\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*$", statement)
        if declared and declared.group(1) in renamed:
            continue
        kept.append(CONNECTION.sub(rename, statement) if renamed else statement)
    body = ";".join(kept)
    return text[:module.start(2)] + body + text[module.end(2):], len(dropped)


def findings_kinds(path):
    kinds = set()
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                kinds.add(line.split()[0])
    return kinds


def write_job(path, libraries, hints, dont_care, threads, wall):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'tl1'",
        "verilog_design2_top: 'tl1'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
        "mode: replace",
        "golden_x: " + ("dont_care" if dont_care else "free"),
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "reset: {" + ", ".join(f"{name}: {level}" for name, level in RESETS.items()) + "}",
        "reset_cycles: 4",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        lines.append("hints: ['in/stages']")
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist of the flow")
    parser.add_argument("work", nargs="?", help="working folder")
    parser.add_argument("--copies-only", action="store_true",
                        help="only check the clock-gate copies against their gates")
    parser.add_argument("--stages", default="build/flow/synth/stages",
                        help="stages of the synthesis run, as hints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="seconds before eqcheck gives up")
    parser.add_argument("--macro-libs", nargs="+",
                        default=["build/flow/macros/fakeram_256x128.lib",
                                 "build/flow/macros/fakeregfile_128x64.lib"])
    args = parser.parse_args()

    if args.copies_only:
        _, copies = merge_gate_copies(open(args.netlist).read())
        print(f"eqcheck.py: {copies} clock-gate copies match their gates")
        return
    if not args.work:
        sys.exit("eqcheck.py: no working folder")

    rtl = os.environ.get("TL1_RTL", "").split()
    if not rtl:
        sys.exit("eqcheck.py: TL1_RTL names no RTL files")

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    macro_libs = [os.path.realpath(lib) for lib in args.macro_libs]
    libraries = kit_libraries() + macro_libs

    # Reference from the RTL, without the scan outputs
    findings = os.path.join(work, "ref.findings")
    reference = ["gatesyn", "ref", "--top", "tl1", "-o", os.path.join(inputs, "ref.v"),
                 "--findings", findings, "--threads", str(args.threads), "--remove-port", SCAN_OUTPUT]
    for lib in libraries:
        reference += ["--lib", lib]
    subprocess.run(reference + [os.path.realpath(f) for f in rtl], check=True)

    # Netlist without the scan outputs
    with open(args.netlist) as source:
        netlist, copies = merge_gate_copies(source.read())
    print(f"eqcheck.py: {copies} clock-gate copies match their gates and are merged into them for the proof")
    netlist = drop_output(netlist, SCAN_OUTPUT)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    hints = os.path.isdir(args.stages)
    if hints:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    kinds = findings_kinds(findings)
    dont_care = bool(kinds & FREE_FINDINGS)
    if dont_care:
        print("eqcheck.py: the reference holds " + ", ".join(sorted(kinds & FREE_FINDINGS))
              + ", so an x of the RTL may take any value (golden_x: dont_care)")
    write_job(os.path.join(work, "job.yaml"), libraries, hints, dont_care, args.threads, args.wall)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck exit {result.returncode}: "
          + {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed"))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
