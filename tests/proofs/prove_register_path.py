#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove_register_path.py    Proof of a register-path change on both clocks
# -----------------------------------------------------------------------------
"""Build the register path of the block and of a copy of rtl/ with PATCH
applied, each on clk and reg_clk, drive both with the clock edges, rst_n and
scan_mode of tests/proofs/register_path_rule.v, and run ABC's
property-directed reachability on their comparison.

The register path is what tl1 keeps of its own logic once every instance of a
module other than those of u_core_reset, u_reg_reset, u_core_reset_reg,
u_core_reset_tck, u_reg_bridge and u_reg_file is left as an empty box: the
four reset synchronizers, the register bridge and the register file, wired as
in tl1. Each box is cut out: the pins that it reads become outputs of both
copies, which are compared, and what it drives becomes an input that both
copies share. So is every register not clocked by a rising edge of clk or
reg_clk (the tck copy of the core reset). Until a difference reaches a cut pin
the two copies' cut parts hold the same values, and the free inputs cover
every value they can give, so a cut can only add differences. PATCH may
change tl1 and the modules of the register path, nothing else.

Every register on clk or reg_clk becomes a register of the global clock that
takes its data at a tick of its clock and holds otherwise; an asynchronous
reset or load sets its output within the step and its next value. Each
register starts at any value in step 0: a register of the same name in the
two copies at the same value, one that --free-init names at a value of its
own in each copy. Every other input of the two copies is free in every step
and shared.

Every output and cut pin of the two copies is compared in every step. Exit 0
and 'proof: PROVED' when no input sequence sets them apart; exit 1 and
'proof: FAIL' with the frame and the outputs that differ first when one does,
the replayed steps in OUT/trace.txt; exit 2 and 'proof: ERROR' on anything
else (a tool missing or failing, a time-out, an undecided or unparsed
result). Nothing else counts as a pass.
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

KEPT = ("u_core_reset", "u_reg_reset", "u_core_reset_reg", "u_core_reset_tck", "u_reg_bridge", "u_reg_file")
CLOCKS = ("clk", "reg_clk")
COMPARED = ("reg_ack", "reg_rdata", "cut.u_front.policy_random")
RULE = "register_path_rule"
REGISTERS = ("$dff", "$adff", "$aldff")
STATE_CELLS = ("$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$ff",
               "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$anyinit")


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
# Elaboration
# -----------------------------------------------------------------------------

UNIT = re.compile(r"^\s*(module|package|interface)\s+(\w+)(.*?)^\s*end\1\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", re.M)


def units(folder):
    """Each module, package and interface of FOLDER by name, and each file's
    text outside them without comments or blanks."""
    found = {}
    for path in sorted(folder.glob("*.sv")):
        text = path.read_text()
        for match in UNIT.finditer(text):
            found[match.group(2)] = match.group(0)
        rest = UNIT.sub("", text)
        rest = re.sub(r"//[^\n]*|/\*.*?\*/|\s+", "", rest, flags=re.S)
        found[f"the text outside the modules of {path.name}"] = rest
    return found


def register_path(found):
    """The modules of the kept instances of tl1, and those that they use."""
    instances = dict((name, module) for module, name in INSTANCE.findall(found.get("tl1", "")))
    modules = {instances[name] for name in KEPT if name in instances}
    pending = list(modules)
    while pending:
        for module, _ in INSTANCE.findall(found.get(pending.pop(), "")):
            if module in found and module not in modules:
                modules.add(module)
                pending.append(module)
    return modules


def check_scope(rtl, changed):
    """Fail unless PATCH changes only tl1 and the modules of the register
    path, which are elaborated whole in both copies."""
    design_units = units(rtl)
    changed_units = units(changed)
    allowed = {"tl1"} | register_path(design_units) | register_path(changed_units)
    for name in sorted(set(design_units) | set(changed_units)):
        if design_units.get(name) != changed_units.get(name) and name not in allowed:
            fail(f"the patch changes {name}, which is outside the register path")


def boxed_modules(folder):
    """The modules of tl1's direct instances other than KEPT, less those that
    a kept instance uses."""
    text = (folder / "tl1.sv").read_text()
    instances = dict((name, module) for module, name in
                     re.findall(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", text, re.M))
    missing = [name for name in KEPT if name not in instances]
    if missing:
        fail(f"{folder / 'tl1.sv'} has no instance {', '.join(missing)}")
    kept = {instances[name] for name in KEPT}
    return sorted({module for name, module in instances.items() if name not in KEPT} - kept)


def elaborate(folder, out, side):
    """Elaborate tl1 from FOLDER with the boxed modules empty, into
    OUT/SIDE_full.json."""
    boxed = boxed_modules(folder)
    sources = [folder / "tl1_pkg.sv"] + [path for path in sorted(folder.glob("*.sv")) if path.name != "tl1_pkg.sv"]
    script = "\n".join([
        f"read_verilog -sv -lib {PROOFS / 'proof_cells.v'}",
        f"read_slang --top tl1 --ignore-assertions {' '.join('--blackboxed-module ' + m for m in boxed)} "
        f"-I{folder} {' '.join(str(path) for path in sources)}",
        "hierarchy -check -top tl1",
        "proc",
        "opt_clean",
        f"write_json {out / (side + '_full.json')}",
        "",
    ])
    (out / f"{side}.ys").write_text(script)
    run(["yosys", "-q", "-l", str(out / f"{side}_yosys.log"), "-s", str(out / f"{side}.ys")],
        out / f"{side}_yosys.out", 600)
    return boxed, json.loads((out / f"{side}_full.json").read_text())


# -----------------------------------------------------------------------------
# Cuts and clocks
# -----------------------------------------------------------------------------

def build_side(netlist, side, boxed, free_init):
    """Rewrite the top of a Yosys JSON netlist into module SIDE: boxes and
    registers off clk and reg_clk cut into ports, the other registers moved
    onto the global clock with their ticks, start values and resets."""
    modules = netlist["modules"]
    top = modules.get("tl1")
    if top is None:
        fail(f"{side}: no module tl1 in the netlist")
    ports = top["ports"]
    cells = top["cells"]
    clock_bits = {ports[clock]["bits"][0]: clock for clock in CLOCKS}

    next_bit = 2 + max(bit for body in top["netnames"].values() for bit in body["bits"] if isinstance(bit, int))

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add_cell(name, kind, parameters, directions, connections):
        if name in cells:
            fail(f"{side}: two cells named {name}")
        cells[name] = {"hide_name": 1, "type": kind, "attributes": {},
                       "parameters": {key: binary(value) for key, value in parameters.items()},
                       "port_directions": directions, "connections": connections}

    def mux(name, when_low, when_high, select, result):
        add_cell(name, "$mux", {"WIDTH": len(result)}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": when_low, "B": when_high, "S": select, "Y": result})

    def add_port(port, direction, bits):
        if port in ports:
            fail(f"{side}: two ports named {port}")
        if direction == "output" and any(not isinstance(bit, int) for bit in bits):
            driven = new_bits(len(bits))
            add_cell(f"$cut_buffer${port}", "$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                     {"A": "input", "Y": "output"}, {"A": bits, "Y": driven})
            bits = driven
        ports[port] = {"direction": direction, "bits": bits}

    def cut(cell_name, cell, directions):
        for port, bits in sorted(cell["connections"].items()):
            direction = directions.get(port)
            if direction not in ("input", "output"):
                fail(f"{side}: cell {cell_name} port {port} has no direction")
            add_port(f"cut.{cell_name}.{port}", "output" if direction == "input" else "input", bits)
        del cells[cell_name]

    ticks = {clock: new_bits(1) for clock in CLOCKS}
    for clock in CLOCKS:
        add_port(f"tick.{clock}", "input", ticks[clock])
    first = new_bits(1)
    add_port("first", "input", first)

    counts = {"boxes": 0, "cut registers": 0, "clk": 0, "reg_clk": 0, "register bits": 0, "free starts": 0}
    registers = []
    for cell_name, cell in list(cells.items()):
        kind = cell["type"]
        if not kind.startswith("$"):
            if kind not in boxed:
                fail(f"{side}: instance {cell_name} of {kind} is not a box")
            body = modules.get(kind)
            if body is None:
                fail(f"{side}: box {kind} has no ports in the netlist")
            cut(cell_name, cell, {port: spec["direction"] for port, spec in body["ports"].items()})
            counts["boxes"] += 1
        elif kind in REGISTERS:
            source = cell["connections"]["CLK"][0]
            rising = int(cell["parameters"]["CLK_POLARITY"], 2) == 1
            if source in clock_bits and rising:
                registers.append(cell_name)
            else:
                cut(cell_name, cell, cell["port_directions"])
                counts["cut registers"] += 1
        elif kind in STATE_CELLS or kind.startswith("$mem"):
            fail(f"{side}: cell {cell_name} of type {kind} is not handled")

    for cell_name in registers:
        cell = cells.pop(cell_name)
        kind = cell["type"]
        connections = cell["connections"]
        clock = clock_bits[connections["CLK"][0]]
        q = connections["Q"]
        width = len(q)
        register = cell_name.removeprefix("$driver$")
        stored = new_bits(width)
        start = new_bits(width)
        own = any(re.search(pattern, register) for pattern in free_init)
        init_port = f"init.{side}.{register}" if own else f"init.{register}"
        counts["free starts"] += own
        init = new_bits(width)
        add_port(init_port, "input", init)
        mux(f"$start${register}", stored, init, first, start)
        if kind == "$dff":
            add_cell(f"$visible${register}", "$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width},
                     {"A": "input", "Y": "output"}, {"A": start, "Y": q})
            nxt = new_bits(width)
            mux(f"$tick${register}", q, connections["D"], ticks[clock], nxt)
        else:
            if kind == "$adff":
                control, polarity = connections["ARST"], int(cell["parameters"]["ARST_POLARITY"], 2)
                value = [("1" if bit == "1" else "0") for bit in reversed(cell["parameters"]["ARST_VALUE"])]
                value = value[:width]
            else:
                control, polarity = connections["ALOAD"], int(cell["parameters"]["ALOAD_POLARITY"], 2)
                value = connections["AD"]
            active = control
            if polarity == 0:
                active = new_bits(1)
                add_cell(f"$active${register}", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                         {"A": "input", "Y": "output"}, {"A": control, "Y": active})
            mux(f"$visible${register}", start, value, active, q)
            taken = new_bits(width)
            mux(f"$tick${register}", q, connections["D"], ticks[clock], taken)
            nxt = new_bits(width)
            mux(f"$load${register}", taken, value, active, nxt)
        add_cell(f"$state${register}", "$ff", {"WIDTH": width}, {"D": "input", "Q": "output"},
                 {"D": nxt, "Q": stored})
        counts[clock] += 1
        counts["register bits"] += width

    top["attributes"] = {}
    return {"modules": {side: top}}, counts


# -----------------------------------------------------------------------------
# Miter
# -----------------------------------------------------------------------------

def build_miter(sides, reset_edges):
    """The two sides, the rule and the comparison of every output."""
    wires = {}
    next_bit = 2

    def wire(name, width):
        nonlocal next_bit
        if name not in wires:
            wires[name] = list(range(next_bit, next_bit + width))
            next_bit += width
        return wires[name]

    bodies = {side: netlist["modules"][side] for side, netlist in sides.items()}
    outputs = {side: {port: len(spec["bits"]) for port, spec in body["ports"].items()
                      if spec["direction"] == "output"} for side, body in bodies.items()}
    if outputs["design"] != outputs["changed"]:
        only = sorted(set(outputs["design"]) ^ set(outputs["changed"]))
        fail(f"the two sides have different outputs after the cut: {', '.join(only[:5]) or 'widths'}")
    for port in COMPARED:
        if port not in outputs["design"]:
            fail(f"{port} is not among the compared outputs")

    ports = {}
    cells = {}
    rule_inputs = ("clk_tick_request", "reg_tick_request", "rst_request", "scan_mode_request")
    rule_outputs = {"first": "first", "clk_tick": "tick.clk", "reg_tick": "tick.reg_clk", "rst_n": "rst_n",
                    "scan_mode": "scan_mode"}
    rule_connections = {}
    for port in rule_inputs:
        rule_connections[port] = wire(f"in.{port}", 1)
        ports[f"in.{port}"] = {"direction": "input", "bits": rule_connections[port]}
    for port, name in rule_outputs.items():
        rule_connections[port] = wire(f"rule.{name}", 1)
    cells["rule"] = {"hide_name": 0, "type": RULE, "attributes": {},
                     "parameters": {"RESET_EDGES": binary(reset_edges)},
                     "port_directions": {**{port: "input" for port in rule_inputs},
                                         **{port: "output" for port in rule_outputs}},
                     "connections": rule_connections}
    ruled = set(rule_outputs.values())
    for side, body in bodies.items():
        connections = {}
        directions = {}
        for port, spec in body["ports"].items():
            width = len(spec["bits"])
            directions[port] = spec["direction"]
            if spec["direction"] == "input":
                if port in ruled:
                    if width != 1:
                        fail(f"{side}: input {port} is {width} bits wide")
                    connections[port] = wires[f"rule.{port}"]
                else:
                    connections[port] = wire(f"in.{port}", width)
                    if len(wires[f"in.{port}"]) != width:
                        fail(f"input {port} differs in width between the sides")
                    ports[f"in.{port}"] = {"direction": "input", "bits": connections[port]}
            else:
                connections[port] = wire(f"{side}.{port}", width)
        for port in ruled:
            if directions.get(port) != "input":
                fail(f"{side}: {port} is not an input of the register path")
        cells[side] = {"hide_name": 0, "type": side, "parameters": {}, "attributes": {},
                       "port_directions": directions, "connections": connections}
    differs = []
    for port, width in sorted(outputs["design"].items()):
        bit = wire(f"differs.{port}", 1)
        differs += bit
        cells[f"compare.{port}"] = {
            "hide_name": 0, "type": "$ne", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width),
                           "B_WIDTH": binary(width), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": wires[f"design.{port}"], "B": wires[f"changed.{port}"], "Y": bit}}
    trigger = wire("trigger", 1)
    cells["any"] = {
        "hide_name": 0, "type": "$reduce_or", "attributes": {},
        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(differs)), "Y_WIDTH": binary(1)},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": differs, "Y": trigger}}
    ports["trigger"] = {"direction": "output", "bits": trigger}
    netnames = {name: {"hide_name": 0, "bits": bits, "attributes": {}} for name, bits in wires.items()}
    miter = {"attributes": {"top": binary(1)}, "ports": ports, "cells": cells, "netnames": netnames}
    return {"modules": {"design": bodies["design"], "changed": bodies["changed"], "miter": miter}}, \
        len(outputs["design"])


# -----------------------------------------------------------------------------
# Counterexample
# -----------------------------------------------------------------------------

TRACE = ("rule.first", "rule.tick.clk", "rule.tick.reg_clk", "rule.rst_n", "rule.scan_mode", "in.reg_rst_n",
         "in.reg_req", "in.reg_write")
TRACE_SIDES = ("u_core_reset.reset", "u_core_reset_reg.stage1", "u_core_reset_reg.stage2",
               "u_core_reset_reg.reset", "u_reg_reset.reset", "register_request", "register_acknowledge",
               "u_reg_bridge.u_acknowledge_sync.stage1", "u_reg_bridge.acknowledge_sync", "u_reg_bridge.state",
               "u_reg_bridge.acknowledge_flop", "u_reg_bridge.acknowledge_hidden", "reg_ack", "policy_random")


def read_vcd(path):
    """The values of each VCD signal, by name, at each time."""
    head, body = path.read_text().split("$enddefinitions", 1)
    names = {}
    for code, name in re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)\s+(.+?)\s*\$end", head):
        names.setdefault(name.split(" [")[0], code)
    snapshots = []
    values = {}
    time = None
    for line in body.splitlines()[1:]:
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            if time is not None:
                snapshots.append(dict(values))
            time = int(line[1:])
        elif line[0] == "b":
            value, code = line[1:].split()
            values[code] = value
        elif line[0] in "01xz":
            values[line[1:]] = line[0]
    if time is not None:
        snapshots.append(dict(values))
    return names, snapshots


def explain(out):
    """Replay ABC's counterexample on the model in OUT, write the steps of
    the rule and of both copies to OUT/trace.txt, and return the first step
    at which an output differs and the outputs that differ there."""
    inputs = []
    for line in (out / "model.aim").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "input":
            inputs.append((int(fields[1]), int(fields[2]), " ".join(fields[3:])))
    frames = {}
    for index, frame, value in re.findall(r"^pi(\d+)@(\d+)=([01x])", (out / "cex.txt").read_text(), re.M):
        frames.setdefault(int(frame), {})[int(index)] = value
    if not frames or len(inputs) != len(frames[0]):
        return None
    steps = max(frames) + 1
    witness = {
        "format": "Yosys Witness Trace", "clocks": [],
        "signals": [{"path": ["\\" + name], "offset": bit, "width": 1, "init_only": False}
                    for _, bit, name in inputs],
        "steps": [{"bits": "".join(frames[step].get(index, "0").replace("x", "0")
                                   for index, _, _ in inputs)[::-1]} for step in range(steps)]}
    (out / "cex.yw").write_text(json.dumps(witness))
    run(["yosys", "-q", "-l", str(out / "trace_yosys.log"), "-p",
         f"read_rtlil {out / 'model.il'}; sim -r {out / 'cex.yw'} -zinit -vcd {out / 'trace.vcd'} -scope miter"],
        out / "trace_yosys.out", 300)
    names, snapshots = read_vcd(out / "trace.vcd")
    snapshots = snapshots[:steps]
    if "trigger" not in names or len(snapshots) < steps:
        return None
    shown = [name for name in TRACE if name in names]
    shown += [f"{side}.{name}" for name in TRACE_SIDES for side in ("design", "changed")
              if f"{side}.{name}" in names]
    lines = ["Counterexample replayed on the model, one line a step (ticks are edges at the end of the step)",
             "step " + " ".join(shown)]
    for step, values in enumerate(snapshots):
        lines.append(f"{step:4} " + " ".join(values.get(names[name], "?") for name in shown))
    for step, values in enumerate(snapshots):
        if values.get(names["trigger"]) == "1":
            ports = sorted(name.removeprefix("differs.") for name, code in names.items()
                           if name.startswith("differs.") and values.get(code) == "1")
            lines.append(f"first difference in step {step}: {', '.join(ports)}")
            (out / "trace.txt").write_text("\n".join(lines) + "\n")
            return step, ports
    (out / "trace.txt").write_text("\n".join(lines) + "\n")
    return None


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch", help="the change, as a patch to rtl/ (-p1 from the root)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--reset-edges", type=int, default=3,
                        help="fewest reg_clk edges in a low period of rst_n")
    parser.add_argument("--free-init", action="append", default=[],
                        help="pattern of the registers (path below tl1) whose start value may differ "
                             "between the two copies")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the search")
    arguments = parser.parse_args()

    rtl = pathlib.Path(arguments.rtl).resolve()
    patch = pathlib.Path(arguments.patch).resolve()
    out = pathlib.Path(arguments.out).resolve()
    for path in (rtl / "tl1.sv", rtl / "tl1_pkg.sv", patch, PROOFS / "register_path_rule.v",
                 PROOFS / "proof_cells.v"):
        if not path.is_file():
            fail(f"{path} is missing")
    if not 1 <= arguments.reset_edges <= 200:
        fail("--reset-edges must lie between 1 and 200")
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
    check_scope(rtl, changed)

    # Each side's register path, cut and moved onto the global clock
    sides = {}
    counts = {}
    for side, folder in (("design", rtl), ("changed", changed)):
        boxed, netlist = elaborate(folder, out, side)
        sides[side], counts[side] = build_side(netlist, side, set(boxed), arguments.free_init)
    if arguments.free_init and counts["design"]["free starts"] == 0:
        fail("no register matches --free-init")

    miter, compared = build_miter(sides, arguments.reset_edges)
    (out / "miter.json").write_text(json.dumps(miter))
    script = "\n".join([
        f"read_json {out / 'miter.json'}",
        f"read_verilog -sv -formal {PROOFS / 'register_path_rule.v'}",
        "hierarchy -check -top miter",
        "proc",
        "flatten",
        "select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce "
        "t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$dlatchsr t:$sr",
        "select -assert-any t:$ff",
        "setundef -zero -init",
        f"write_rtlil {out / 'model.il'}",
        "opt -fast -nodffe -nosdff",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {out / 'model.aim'} {out / 'model.aig'}",
        "",
    ])
    (out / "model.ys").write_text(script)
    run(["yosys", "-q", "-l", str(out / "model_yosys.log"), "-s", str(out / "model.ys")],
        out / "model_yosys.out", 1200)
    if not (out / "model.aig").is_file():
        fail("Yosys wrote no and-inverter graph")

    kept = counts["design"]
    rule = (f"rst_n low for at least {arguments.reset_edges} reg_clk edges each time and from the start, a clk "
            f"edge in each reg_clk period, scan_mode changing only while rst_n is low")
    text = run(["yosys-abc", "-c", f"read_aiger {out / 'model.aig'}; print_stats; &get; &scl; &scorr; "
                                   f"&fraig -x; &scl; &put; print_stats; pdr -T {arguments.timeout}; "
                                   f"write_cex -n {out / 'cex.txt'}"],
               out / "abc.log", arguments.timeout + 120)
    stats = re.findall(r"i/o\s*=\s*(\d+)/\s*(\d+)\s+lat\s*=\s*(\d+)", text)
    if len(stats) != 2 or stats[0][1] != "1":
        fail(f"the graph's statistics are missing or it has other than one output; see {out / 'abc.log'}")
    size = (f"{stats[0][2]} registers, {stats[1][2]} after merging; a side keeps {kept['clk']} clk and "
            f"{kept['reg_clk']} reg_clk register cells of {kept['register bits']} bits and cuts {kept['boxes']} "
            f"boxes and {kept['cut registers']} other registers; {compared} outputs compared")
    asserted = re.search(r"was asserted in frame (\d+)", text)
    if asserted:
        shown = explain(out)
        where = ", ".join(shown[1]) if shown else "a port"
        fail(f"{patch.name} shows at {where} in frame {asserted.group(1)}, {rule} ({size}); "
             f"trace in {out / 'trace.txt'}", code=1)
    if not re.search(r"Property proved", text):
        fail(f"no verdict; see {out / 'abc.log'}")
    print(f"proof: PROVED: {patch.name} shows at no port, {rule} ({size})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
