#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove_reset_rule.py    Proof of an RTL change under the reset rule
# -----------------------------------------------------------------------------
"""Build the block and a copy of rtl/ with PATCH applied, each under the
interface's reset and mode rules (tests/proofs/reset_rule_top.sv), from a
start of zeros with rst_n low for the first RESET_CYCLES cycles, and run ABC's
property-directed reachability twice.

The clk domain is modelled with each clock gate's enable moved onto its
registers. The macros, every register on reg_clk or tck, and every clk
register that --keep does not name are cut out: the pins that they read
become outputs of both copies, which are compared, and what they drive becomes
an input that both copies share. Until a difference reaches such a pin the
two copies' cut parts hold the same values, and the free inputs cover every
value they can give, so a cut can only add differences.

The lemma compares the kept registers of the two copies in every cycle, those
that --reset-only names only while the core is out of reset. The port proof
then takes every kept register that the lemma holds equal from the design's
side, and compares every output and cut pin in every cycle; before the search
it merges the registers that induction shows equal and then the nodes that
SAT shows equal, so that the two copies share what they compute alike.

Exit 0 and 'proof: PROVED' when both hold; exit 1 and 'proof: FAIL' with the
frame when an input sequence breaks one; exit 2 and 'proof: ERROR' on anything
else (a tool missing or failing, a time-out, an undecided or unparsed result).
Nothing else counts as a pass.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "proofs"

CLOCK_GATE = "ICGx1_ASAP7_75t_L"
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
REGISTERS = ("$dff", "$adff", "$aldff")
STATE_CELLS = ("$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
               "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2")


def fail(message, code=2):
    print(f"proof: {'ERROR' if code == 2 else 'FAIL'}: {message}")
    sys.exit(code)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode}; see {log}")
    return result.stdout


def binary(value, width=32):
    return format(value, f"0{width}b")


# -----------------------------------------------------------------------------
# Clock gates and cuts
# -----------------------------------------------------------------------------

def cut_clock_domains(netlist, name, keep, reset_only):
    """Rewrite the flattened top of a Yosys JSON netlist in place: registers
    behind a clk gate take clk and the gate's enable, and every macro, gate
    and register off clk is cut into ports. With KEEP, a list of patterns,
    so is every clk register of the block whose name matches none of them.
    Each kept register of the block also becomes an output, for the lemma,
    taken only while the core is out of reset where it matches RESET_ONLY."""
    modules = netlist["modules"]
    tops = [module for module, body in modules.items() if body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in the netlist, expected 1")
    top = modules[tops[0]]
    ports = top["ports"]
    cells = top["cells"]
    clock = ports["clk"]["bits"][0]

    next_bit = 2 + max(bit for body in (top["netnames"].values()) for bit in body["bits"]
                       if isinstance(bit, int))

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add_port(port, direction, bits):
        if port in ports:
            fail(f"two cut ports named {port}")
        if direction == "output" and any(not isinstance(bit, int) for bit in bits):
            driven = new_bits(len(bits))
            cells[f"$cut_buffer${port}"] = {
                "hide_name": 1, "type": "$pos",
                "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(bits)), "Y_WIDTH": binary(len(bits))},
                "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": bits, "Y": driven}}
            bits = driven
        ports[port] = {"direction": direction, "bits": bits}

    def cut(cell_name, cell):
        for port, bits in sorted(cell["connections"].items()):
            direction = cell["port_directions"].get(port)
            if direction not in ("input", "output"):
                fail(f"cell {cell_name} port {port} has no direction")
            add_port(f"cut.{cell_name}.{port}", "output" if direction == "input" else "input", bits)
        del cells[cell_name]

    gates = {}
    for cell_name, cell in cells.items():
        if cell["type"] == CLOCK_GATE and cell["connections"]["CLK"] == [clock]:
            gates[cell["connections"]["GCLK"][0]] = (cell_name, cell)

    def kept(cell_name):
        register = cell_name.removeprefix("$driver$")
        if keep is None or not register.startswith("u_block."):
            return True
        return any(re.search(pattern, register.removeprefix("u_block.")) for pattern in keep)

    state = []
    counts = {"clk": 0, "gated": 0, "cut registers": 0, "cut clk registers": 0, "cut gates": 0, "macros": 0, "masked": 0}
    lemma_ports = []
    for cell_name, cell in list(cells.items()):
        kind = cell["type"]
        if kind in MACROS:
            cut(cell_name, cell)
            counts["macros"] += 1
        elif kind == CLOCK_GATE:
            if cell["connections"]["GCLK"][0] not in gates:
                cut(cell_name, cell)
                counts["cut gates"] += 1
        elif kind in REGISTERS:
            connections = cell["connections"]
            rising = int(cell["parameters"]["CLK_POLARITY"], 2) == 1
            source = connections["CLK"][0]
            if source in gates and rising:
                _, gate = gates[source]
                width = len(connections["Q"])
                enable = new_bits(1)
                data = new_bits(width)
                cells[f"$gate_enable${cell_name}"] = {
                    "hide_name": 1, "type": "$or",
                    "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                                   "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                    "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": enable}}
                cells[f"$gate_hold${cell_name}"] = {
                    "hide_name": 1, "type": "$mux",
                    "parameters": {"WIDTH": binary(width)},
                    "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": connections["Q"], "B": connections["D"], "S": enable, "Y": data}}
                connections["D"] = data
                connections["CLK"] = [clock]
                counts["gated"] += 1
            elif source != clock or not rising:
                cut(cell_name, cell)
                counts["cut registers"] += 1
                continue
            if kept(cell_name):
                counts["clk"] += 1
                register = cell_name.removeprefix("$driver$")
                if register.startswith("u_block."):
                    state.append((register, cell_name, connections["Q"]))
            else:
                cut(cell_name, cell)
                counts["cut clk registers"] += 1
        elif kind in STATE_CELLS or kind.startswith("$mem"):
            fail(f"{name}: cell {cell_name} of type {kind} is not handled")
        elif not kind.startswith("$"):
            fail(f"{name}: instance {cell_name} of {kind} is not handled")

    # Kept registers as outputs for the lemma
    out_of_reset = top["netnames"]["u_block.core_rst_async_n"]["bits"]
    for register, _, bits in state:
        if any(re.search(pattern, register.removeprefix("u_block.")) for pattern in reset_only):
            masked = new_bits(len(bits))
            cells[f"$lemma_mask${register}"] = {
                "hide_name": 1, "type": "$and",
                "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(bits)),
                               "B_WIDTH": binary(1), "Y_WIDTH": binary(len(bits))},
                "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": bits, "B": out_of_reset, "Y": masked}}
            bits = masked
            counts["masked"] += 1
        lemma_ports.append(f"state.{register}")
        add_port(lemma_ports[-1], "output", bits)

    # The gates on clk drive nothing else now
    used = {bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits
            if cell["type"] != CLOCK_GATE}
    used |= {bit for port in ports.values() for bit in port["bits"]}
    for gated_clock, (cell_name, _) in gates.items():
        if gated_clock in used:
            fail(f"{name}: the output of clock gate {cell_name} drives more than register clocks")
        del cells[cell_name]

    netlist["modules"] = {name: top}
    top["attributes"] = {}
    return counts, lemma_ports, state


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch", help="the change, as a patch to rtl/ (-p1 from the root)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--reset-cycles", type=int, default=4,
                        help="shortest low period of rst_n, in clk cycles")
    parser.add_argument("--keep", action="append",
                        help="pattern of the clk registers kept whole (path below tl1); "
                             "the others are cut, as the other domains are; default: keep all")
    parser.add_argument("--reset-only", action="append", default=[],
                        help="pattern of the kept registers that the change may set apart while the core is "
                             "in reset (path below tl1)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each step of the proof")
    arguments = parser.parse_args()

    rtl = pathlib.Path(arguments.rtl).resolve()
    patch = pathlib.Path(arguments.patch).resolve()
    out = pathlib.Path(arguments.out).resolve()
    for path in (rtl / "tl1.sv", rtl / "tl1_pkg.sv", patch, PROOFS / "reset_rule_top.sv", PROOFS / "proof_cells.v"):
        if not path.is_file():
            fail(f"{path} is missing")
    if not 1 <= arguments.reset_cycles <= 200:
        fail("--reset-cycles must lie between 1 and 200")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # The changed copy
    shutil.copytree(rtl, out / "changed" / "rtl")
    run(["patch", "-s", "-d", str(out / "changed"), "-p1", "-i", str(patch)], out / "patch.log", 60)
    changed = out / "changed" / "rtl"
    differs = [path.name for path in sorted(rtl.glob("*.sv"))
               if path.read_text() != (changed / path.name).read_text()]
    if not differs:
        fail("the patch changed nothing")

    # Each side flattened, its clock gates moved onto enables and its other
    # domains and macros cut out
    counts = {}
    lemma_ports = {}
    for side, folder in (("design", rtl), ("changed", changed)):
        sources = [folder / "tl1_pkg.sv"] + [path for path in sorted(folder.glob("*.sv"))
                                             if path.name != "tl1_pkg.sv"]
        script = "\n".join([
            f"read_verilog -sv -lib {PROOFS / 'proof_cells.v'}",
            f"read_slang --top reset_rule_top -G RESET_CYCLES={arguments.reset_cycles} --ignore-assertions "
            f"-I{folder} {' '.join(str(path) for path in sources)} {PROOFS / 'reset_rule_top.sv'}",
            "hierarchy -check -top reset_rule_top",
            "proc",
            "flatten",
            "opt_clean",
            f"write_json {out / (side + '.json')}",
            "",
        ])
        (out / f"{side}.ys").write_text(script)
        run(["yosys", "-q", "-l", str(out / f"{side}_yosys.log"), "-s", str(out / f"{side}.ys")],
            out / f"{side}_yosys.out", 600)
        netlist = json.loads((out / f"{side}.json").read_text())
        counts[side], lemma_ports[side], state = cut_clock_domains(netlist, side, arguments.keep,
                                                                   arguments.reset_only)
        top = netlist["modules"][side]

        # The lemma compares the kept registers alone
        lemma = json.loads(json.dumps(netlist))
        for port, body in list(lemma["modules"][side]["ports"].items()):
            if body["direction"] == "output" and port not in lemma_ports[side]:
                del lemma["modules"][side]["ports"][port]
        (out / f"{side}_lemma.json").write_text(json.dumps(lemma))

        # The port proof takes the registers that the lemma holds equal from
        # the design's side
        for port in lemma_ports[side]:
            del top["ports"][port]
        for register, cell_name, bits in state:
            if any(re.search(pattern, register.removeprefix("u_block.")) for pattern in arguments.reset_only):
                continue
            if side == "design":
                top["ports"][f"merge.{register}"] = {"direction": "output", "bits": bits}
            else:
                del top["cells"][cell_name]
                top["ports"][f"merge.{register}"] = {"direction": "input", "bits": bits}
        (out / f"{side}_ports.json").write_text(json.dumps(netlist))

    if sorted(lemma_ports["design"]) != sorted(lemma_ports["changed"]):
        fail("the two sides keep different registers")
    if counts["design"]["macros"] != 12:
        fail(f"{counts['design']['macros']} macros cut, expected 12")
    if counts["design"]["masked"] == 0:
        fail("no kept register matches --reset-only")

    # Miter of the lemma
    design_ports = json.loads((out / "design_lemma.json").read_text())["modules"]["design"]["ports"]
    changed_ports = json.loads((out / "changed_lemma.json").read_text())["modules"]["changed"]["ports"]
    if design_ports.keys() != changed_ports.keys():
        fail("the two sides have different ports after the cut")
    miter(out, "lemma", "miter -equiv -flatten design changed miter")

    # Miter of the ports, built here because the merged registers cross
    # from one side to the other
    design = json.loads((out / "design_ports.json").read_text())["modules"]["design"]
    changed_top = json.loads((out / "changed_ports.json").read_text())["modules"]["changed"]
    wires = {}
    next_bit = 2

    def wire(name, width):
        nonlocal next_bit
        if name not in wires:
            wires[name] = list(range(next_bit, next_bit + width))
            next_bit += width
        return wires[name]

    inputs = {side: {port for port, spec in body["ports"].items() if spec["direction"] == "input"}
              for side, body in (("design", design), ("changed", changed_top))}
    if inputs["design"] != {port for port in inputs["changed"] if not port.startswith("merge.")}:
        fail("the two sides have different inputs after the cut")
    ports = {}
    cells = {}
    compared = []
    for side, body in (("design", design), ("changed", changed_top)):
        connections = {}
        directions = {}
        for port, spec in body["ports"].items():
            width = len(spec["bits"])
            directions[port] = spec["direction"]
            if port.startswith("merge."):
                connections[port] = wire(port, width)
            elif spec["direction"] == "input":
                connections[port] = wire(f"in.{port}", width)
                ports[f"in.{port}"] = {"direction": "input", "bits": connections[port]}
            else:
                connections[port] = wire(f"{side}.{port}", width)
                if side == "design":
                    other = changed_top["ports"].get(port)
                    if not other or other["direction"] != "output" or len(other["bits"]) != width:
                        fail(f"port {port} differs between the sides")
                    compared.append((port, width))
        cells[side] = {"hide_name": 0, "type": side, "parameters": {}, "attributes": {},
                       "port_directions": directions, "connections": connections}
    differs = []
    for port, width in compared:
        bit = wire(f"differs.{port}", 1)
        differs += bit
        cells[f"compare.{port}"] = {
            "hide_name": 0, "type": "$ne",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width),
                           "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": wires[f"design.{port}"], "B": wires[f"changed.{port}"], "Y": bit}}
    trigger = wire("trigger", 1)
    cells["any"] = {
        "hide_name": 0, "type": "$reduce_or",
        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(differs)), "Y_WIDTH": binary(1)},
        "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": differs, "Y": trigger}}
    ports["trigger"] = {"direction": "output", "bits": trigger}
    netnames = {name: {"hide_name": 0, "bits": bits, "attributes": {}} for name, bits in wires.items()}
    (out / "ports_miter.json").write_text(json.dumps({"modules": {
        "design": design, "changed": changed_top,
        "miter": {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells,
                  "netnames": netnames}}}))
    miter(out, "ports", None)

    kept = counts["design"]
    rule = f"rst_n low for at least {arguments.reset_cycles} clk cycles"

    # The lemma: the kept registers agree, the changed ones out of reset
    text, stats = reach(out, "lemma", arguments.timeout)
    asserted = re.search(r"was asserted in frame (\d+)", text)
    if asserted:
        fail(f"{patch.name}: a kept register differs in frame {asserted.group(1)} "
             f"(the lemma fails), {rule}", code=1)
    if not re.search(r"Property proved", text):
        fail(f"no verdict on the lemma; see {out / 'abc_lemma.log'}")
    lemma_size = f"{stats.group(3)} registers"

    # The ports, with the registers that the lemma holds equal merged
    text, stats = reach(out, "ports", arguments.timeout, merge=True)
    size = (f"lemma {lemma_size}, ports {stats.group(1)} inputs and {stats.group(3)} registers; a side keeps "
            f"{kept['clk']} clk register cells ({kept['gated']} of all gated) and cuts {kept['cut clk registers']} "
            f"more, {kept['macros']} macros, {kept['cut registers']} other registers and {kept['cut gates']} "
            f"other gates")
    asserted = re.search(r"was asserted in frame (\d+)", text)
    if asserted:
        fail(f"{patch.name} shows at a port in frame {asserted.group(1)}, {rule} ({size})", code=1)
    if not re.search(r"Property proved", text):
        fail(f"no verdict on the ports; see {out / 'abc_ports.log'}")
    print(f"proof: PROVED: {patch.name} shows at no port, {rule} ({size})")
    return 0


def miter(out, kind, command):
    """Write OUT/KIND.aig from the two sides' JSON netlists, or from a
    ready miter when COMMAND is None."""
    reads = ([f"read_json {out / f'design_{kind}.json'}", f"read_json {out / f'changed_{kind}.json'}", command]
             if command else [f"read_json {out / f'{kind}_miter.json'}", "flatten"])
    script = "\n".join(reads + [
        "hierarchy -top miter",
        "async2sync",
        "setundef -zero -init",
        "opt -fast -nodffe -nosdff",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {out / f'{kind}.aig'}",
        "",
    ])
    (out / f"{kind}.ys").write_text(script)
    run(["yosys", "-q", "-l", str(out / f"{kind}_yosys.log"), "-s", str(out / f"{kind}.ys")],
        out / f"{kind}_yosys.out", 1200)
    if not (out / f"{kind}.aig").is_file():
        fail("Yosys wrote no and-inverter graph")


def reach(out, kind, timeout, merge=False):
    """ABC's property-directed reachability on OUT/KIND.aig, with MERGE after
    merging the registers that induction shows equal (signal correspondence)
    and then the nodes that SAT shows equal (functional reduction), both of
    which keep the property as it is."""
    reduce = "&get; &scl; &scorr; &fraig -x; &scl; &put; print_stats" if merge else "&get; &scl; &put"
    text = run(["yosys-abc", "-c", f"read_aiger {out / f'{kind}.aig'}; print_stats; {reduce}; "
                                   f"pdr -T {timeout}"],
               out / f"abc_{kind}.log", timeout + 120)
    stats = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+)\s+lat\s*=\s*(\d+)", text)
    if not stats or stats.group(2) != "1":
        fail(f"the graph's statistics are missing or it has other than one output; see {out / f'abc_{kind}.log'}")
    return text, stats


if __name__ == "__main__":
    sys.exit(main())
