#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# capture_bench.py    Scan capture benches for the final and reference netlists
# -----------------------------------------------------------------------------
"""Write two benches that take one capture cycle from the same random state.

The final bench loads every chain through scan_in, captures with scan_en
low on one clock and unloads every chain at scan_out. The reference bench
deposits the same state straight into the flops of the synthesized netlist,
which has no scan logic, and captures on the same clock. Both benches apply
the same inputs, the same macro read data and the same state of the flops
that stay out of the chains. patterns.json holds what the comparison needs.
"""

import argparse
import json
import os
import random
import re
import sys

from scan_bench import read_chains, read_ports

CHAINS = "build/flow/orfs/reports/asap7/tl1/base/scan_chains.txt"
PATTERNS = "clk clk clk clk:rst_n reg_clk reg_clk:reg_rst_n tck tck:trst_n"

CLOCKS = ("clk", "reg_clk", "tck")
RESETS = ("rst_n", "reg_rst_n", "trst_n")
MODE_PINS = {"scan_mode": 1, "mbist_mode": 0}
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
MACRO_READ = {"fakeram_256x128": ("rd_out", 128), "fakeregfile_128x64": ("rdata_out", 64)}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def read_instances(netlist):
    flops = {}
    macros = {}
    for cell, name in INSTANCE.findall(open(netlist).read()):
        name = name.lstrip("\\")
        if SEQUENTIAL.match(cell):
            flops[name] = cell
        elif cell.startswith("fake"):
            macros[name] = cell
    return flops, macros


def check_netlists(final, reference, listed):
    faults = []
    for which, (flops, macros) in (("final", final), ("reference", reference)):
        missing = [name for name in listed if name not in flops]
        for name in missing[:10]:
            faults.append(f"flop {name} of the chain listing is missing in the {which} netlist")
        if len(missing) > 10:
            faults.append(f"{len(missing) - 10} more flops of the chain listing are missing in the {which} netlist")
        for name, cell in sorted(flops.items()):
            if not cell.startswith(("SDF", "DFF")):
                faults.append(f"{which} netlist: {name} is a {cell}, which the benches do not load")
        for name, cell in sorted(macros.items()):
            if cell not in MACRO_READ:
                faults.append(f"{which} netlist: macro {name} is a {cell}, whose read data the benches do not set")
    outside = sorted(set(final[0]) - set(listed))
    if outside != sorted(set(reference[0]) - set(listed)):
        faults.append("the flops outside the chains differ between the netlists")
    if final[1] != reference[1]:
        faults.append("the macros differ between the netlists")
    return outside, faults


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

def parse_patterns(text):
    patterns = []
    for word in text.split():
        clock, _, reset = word.partition(":")
        if clock not in CLOCKS or (reset and reset not in RESETS):
            sys.exit(f"capture: pattern '{word}' is not CLOCK or CLOCK:RESET")
        patterns.append({"clock": clock, "reset": reset or None})
    return patterns


def draw_pattern(pattern, seed, ports, flops, outside, macros, macro_data):
    generator = random.Random(seed)
    pattern["seed"] = seed
    pattern["state"] = "".join(str(generator.getrandbits(1)) for _ in flops)
    pattern["outside"] = "".join(str(generator.getrandbits(1)) for _ in outside)
    pattern["inputs"] = {}
    for direction, width, name in ports:
        if direction != "input" or name in CLOCKS or name in RESETS or name in MODE_PINS or name == "scan_en":
            continue
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        pattern["inputs"][name] = (bits, generator.getrandbits(bits))
    pattern["macros"] = {}
    for name, cell in sorted(macros.items()):
        port, bits = MACRO_READ[cell]
        value = generator.getrandbits(bits)
        if macro_data == "random":
            pattern["macros"][name] = (port, bits, value)


def literal(bits, value):
    return f"{bits}'h{value:x}"


def vector(text):
    # Index 0 of a bit string is bit 0 of the vector
    return literal(len(text), int(text[::-1], 2)) if text else "'0"


# -----------------------------------------------------------------------------
# Bench text shared by both benches
# -----------------------------------------------------------------------------

def header(module, ports):
    lines = ["`timescale 1ns/1ps", "", f"module {module};", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    return lines + ["", "  tl1 dut (.*);", ""]


def state_tasks(flops, outside):
    lines = [f"  localparam int FLOPS = {len(flops)};", f"  localparam int OUTSIDE = {len(outside)};", ""]

    lines.append("  task automatic read_flops(output logic [FLOPS-1:0] bits);")
    for index, name in enumerate(flops):
        lines.append(f"    bits[{index}] = ~dut.\\{name} .QN;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic read_outside(output logic [OUTSIDE-1:0] bits);")
    for index, name in enumerate(outside):
        lines.append(f"    bits[{index}] = ~dut.\\{name} .QN;")
    lines.append("  endtask")
    lines.append("")
    return lines


def start_lines(ports):
    lines = ["  initial begin"]
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    for name, value in MODE_PINS.items():
        lines.append(f"    {name} = 1'b{value};")
    lines.append("    scan_en = 1'b1;")
    lines.append("    #10;")
    for name in RESETS:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    #10;")
    return lines


def capture_task(patterns, outside):
    lines = ["  task automatic capture(int p);", "    logic [OUTSIDE-1:0] held;", "    scan_en = 1'b0;",
             "    case (p)"]
    for index, pattern in enumerate(patterns):
        lines.append(f"      {index}: begin")

        # inputs
        for name, (bits, value) in pattern["inputs"].items():
            lines.append(f"        {name} = {literal(bits, value)};")

        # macro read data
        for name, (port, bits, value) in pattern["macros"].items():
            lines.append(f"        force dut.\\{name} .{port} = {literal(bits, value)};")
            lines.append(f"        release dut.\\{name} .{port};")

        # flops outside the chains, deposited like the reference's
        for position, name in enumerate(outside):
            lines.append(f"        dut.\\{name} .IQN = 1'b{1 - int(pattern['outside'][position])};")

        lines.append("        #5;")
        if pattern["reset"]:
            lines.append(f"        {pattern['reset']} = 1'b0;")
            lines.append("        #5;")
        lines.append(f"        {pattern['clock']} = 1'b1;")
        lines.append("        #5;")
        lines.append(f"        {pattern['clock']} = 1'b0;")
        lines.append("        #5;")
        if pattern["reset"]:
            lines.append(f"        {pattern['reset']} = 1'b1;")
            lines.append("        #5;")
        lines.append("      end")
    lines += ["    endcase", "    read_outside(held);", "    $display(\"OUTSIDE %0d %b\", p, held);", "  endtask", ""]
    return lines


# -----------------------------------------------------------------------------
# Final netlist: load and unload through the chains
# -----------------------------------------------------------------------------

def write_final(path, ports, chains, flops, outside, patterns, shifts):
    lines = header("tl1_capture_tb", ports) + state_tasks(flops, outside) + capture_task(patterns, outside)
    lines.append(f"  localparam int PATTERNS = {len(patterns)};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append("  logic [SHIFTS-1:0] stream [PATTERNS][16];")
    lines.append("  logic [SHIFTS-1:0] unload [16];")
    lines.append("  logic [FLOPS-1:0] loaded;")
    lines.append("")

    # After SHIFTS shifts, position k holds the bit shifted in at SHIFTS-1-k,
    # with the listed polarity applied.
    lines += start_lines(ports)
    for index, pattern in enumerate(patterns):
        start = 0
        for c, chain in sorted(chains.items()):
            bits = ["0"] * shifts
            for k, (flop, inverted) in enumerate(chain["flops"]):
                bits[shifts - 1 - k] = str(int(pattern["state"][start + k]) ^ inverted)
            lines.append(f"    stream[{index}][{c}] = {vector(''.join(bits))};")
            start += len(chain["flops"])

    # Each unload shares its shifts with the next load
    lines.append("    for (int p = 0; p <= PATTERNS; p++) begin")
    lines.append("      scan_en = 1'b1;")
    lines.append("      for (int t = 0; t < SHIFTS; t++) begin")
    lines.append("        for (int c = 0; c < 16; c++)")
    lines.append("          scan_in[c] = (p < PATTERNS) ? stream[p][c][t] : 1'b0;")
    lines.append("        #1;")
    lines.append("        for (int c = 0; c < 16; c++)")
    lines.append("          unload[c][t] = scan_out[c];")
    lines.append("        #4;")
    lines.append("        clk = 1'b1;")
    lines.append("        reg_clk = 1'b1;")
    lines.append("        tck = 1'b1;")
    lines.append("        #5;")
    lines.append("        clk = 1'b0;")
    lines.append("        reg_clk = 1'b0;")
    lines.append("        tck = 1'b0;")
    lines.append("      end")
    lines.append("      if (p > 0)")
    lines.append("        for (int c = 0; c < 16; c++)")
    lines.append("          $display(\"UNLOADED %0d %0d %b\", p - 1, c, unload[c]);")
    lines.append("      if (p == PATTERNS)")
    lines.append("        break;")
    # The last shift ends on a falling tck, which clocks the TAP's falling-edge
    # flops, so the deposits wait half a period to avoid racing that edge.
    lines.append("      #5;")
    lines.append("      read_flops(loaded);")
    lines.append("      $display(\"LOADED %0d %b\", p, loaded);")
    lines.append("      capture(p);")
    lines.append("    end")
    lines.append("    $display(\"CAPTURE BENCH DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Reference netlist: state deposited into the flops
# -----------------------------------------------------------------------------

def write_reference(path, ports, flops, outside, patterns):
    lines = header("tl1_capture_ref_tb", ports) + state_tasks(flops, outside) + capture_task(patterns, outside)
    lines.append(f"  localparam int PATTERNS = {len(patterns)};")
    lines.append("  logic [FLOPS-1:0] state [PATTERNS];")
    lines.append("  logic [FLOPS-1:0] bits;")
    lines.append("")

    # Each cell model drives QN from its register IQN
    lines.append("  task automatic load_flops(logic [FLOPS-1:0] value);")
    for index, name in enumerate(flops):
        lines.append(f"    dut.\\{name} .IQN = ~value[{index}];")
    lines.append("  endtask")
    lines.append("")

    lines += start_lines(ports)
    for index, pattern in enumerate(patterns):
        lines.append(f"    state[{index}] = {vector(pattern['state'])};")
    lines.append("    for (int p = 0; p < PATTERNS; p++) begin")
    lines.append("      load_flops(state[p]);")
    lines.append("      #1;")
    lines.append("      read_flops(bits);")
    lines.append("      $display(\"LOADED %0d %b\", p, bits);")
    lines.append("      capture(p);")
    lines.append("      read_flops(bits);")
    lines.append("      $display(\"REFERENCE %0d %b\", p, bits);")
    lines.append("    end")
    lines.append("    $display(\"CAPTURE BENCH DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final netlist of tl1, chains stitched")
    parser.add_argument("reference", help="synthesized netlist of tl1, before scan insertion")
    parser.add_argument("--chains", default=CHAINS, help="chain listing of the flow")
    parser.add_argument("--out", default="build/checks/capture", help="folder for the benches")
    parser.add_argument("--patterns", default=PATTERNS, help="capture clock of each pattern, CLOCK[:RESET]")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first pattern")
    parser.add_argument("--macro-data", choices=["random", "unknown"], default="random",
                        help="macro read data at the capture, or left as the macro models hold it")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(16)):
        sys.exit(f"capture: {args.chains} lists chains {sorted(chains)}, not 0 to 15")
    ports = read_ports(args.netlist)
    if sorted(ports) != sorted(read_ports(args.reference)):
        sys.exit("capture: FAIL, the ports of the two netlists differ")

    listed = [flop for c, chain in sorted(chains.items()) for flop, _ in chain["flops"]]
    final = read_instances(args.netlist)
    reference = read_instances(args.reference)
    outside, faults = check_netlists(final, reference, listed)
    if faults:
        for fault in faults:
            print(f"capture: {fault}")
        sys.exit("capture: FAIL, the netlists do not match the chain listing")

    patterns = parse_patterns(args.patterns)
    for index, pattern in enumerate(patterns):
        draw_pattern(pattern, args.seed + index, ports, listed, outside, final[1], args.macro_data)

    os.makedirs(args.out, exist_ok=True)
    shifts = max(len(chain["flops"]) for chain in chains.values())
    write_final(os.path.join(args.out, "tl1_capture_tb.sv"), ports, chains, listed, outside, patterns, shifts)
    write_reference(os.path.join(args.out, "tl1_capture_ref_tb.sv"), ports, listed, outside, patterns)

    record = {
        "shifts": shifts,
        "chains": [{"chain": c, "clock": chain["clock"], "flops": chain["flops"]} for c, chain in sorted(chains.items())],
        "outside": outside,
        "macros": sorted(final[1]),
        "patterns": [{key: pattern[key] for key in ("seed", "clock", "reset", "state", "outside")} for pattern in patterns],
    }
    json.dump(record, open(os.path.join(args.out, "patterns.json"), "w"))

    print(f"capture: benches for {len(listed)} chain flops, {len(outside)} flops outside the chains, "
          f"{len(final[1])} macros with {args.macro_data} read data, {len(patterns)} pattern(s) of {shifts} shifts")


if __name__ == "__main__":
    main()
