# -----------------------------------------------------------------------------
# compare_model.py    Timing model's port arcs against the flat block
# -----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

# The top times the block through this model alone. An arc may hide at most
# 2 ps of the block's own timing (a setup or hold requirement or a clock to
# output delay that the model gives as easier than the flat block has it),
# because the least hold slack that the block leaves at its ports is a few ps
# at FF. That is also far more than the rounding of the model's tables
# (0.01 ps). An arc may be harder than the flat block by at most 1% of the
# core clock's period, 10 ps: such an arc takes margin from the chip but
# hides nothing. The clock tree arcs are held to 2 ps either way.
OPTIMISM_PS = 2.0
PESSIMISM_PS = 10.0

# Rows of each kind in the table
WORST_ROWS = 3

LATE_CHECKS = {"setup", "recovery"}
EARLY_CHECKS = {"hold", "removal"}


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of file")
        word, line = stream[position]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: {expected!r} expected, {word!r} found")
        position += 1
        return word, line

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def statements(group):
        while True:
            word, line = take()
            if word == "}":
                return
            following, _ = take()
            if following == ":":
                value, _ = take()
                take(";")
                group.attributes[word] = unquote(value)
            elif following == "(":
                args = []
                while True:
                    argument, _ = take()
                    if argument == ")":
                        break
                    if argument != ",":
                        args.append(unquote(argument))
                after, after_line = take()
                if after == "{":
                    child = Group(word, args)
                    statements(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex[word].append(args)
                else:
                    raise LibertyError(f"line {after_line}: '{{' or ';' expected after {word}(...), {after!r} found")
            else:
                raise LibertyError(f"line {line}: cannot read statement {word} {following}")

    word, _ = take()
    if word != "library":
        raise LibertyError("the file does not begin with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)])
    statements(library)
    if position != len(stream):
        raise LibertyError(f"line {stream[position][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: cannot read the numbers {text!r}")


class Table:
    """A lookup table with its axes, read as the timer reads it."""

    def __init__(self, group, templates, where):
        template = group.args[0] if group.args else "scalar"
        axes_names = templates.get(template)
        if axes_names is None:
            raise LibertyError(f"{where}: unknown table template {template}")
        self.variables = [name for name, _ in axes_names]
        self.indices = []
        for number, (_, index) in enumerate(axes_names, start=1):
            own = group.complex.get(f"index_{number}")
            self.indices.append(numbers(own[0][0], where) if own else index)
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        expected_rows = len(self.indices[0]) if len(self.indices) == 2 else 1
        expected_columns = len(self.indices[-1]) if self.indices else 1
        if len(self.values) != expected_rows or any(len(row) != expected_columns for row in self.values):
            raise LibertyError(f"{where}: table shape does not match its axes")

    def at(self, conditions, where):
        point = []
        for variable in self.variables:
            if variable not in conditions:
                raise LibertyError(f"{where}: no condition for the table axis {variable}")
            point.append(conditions[variable])
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def templates_of(library, where):
    templates = {"scalar": []}
    for group in library.find("lu_table_template"):
        axes = []
        number = 1
        while f"variable_{number}" in group.attributes:
            index = group.complex.get(f"index_{number}")
            if not index:
                raise LibertyError(f"{where}: template {group.args[0]} has no index_{number}")
            axes.append((group.attributes[f"variable_{number}"], numbers(index[0][0], where)))
            number += 1
        templates[group.args[0]] = axes
    return templates


def bus_bits(library, bus, where):
    bus_type = bus.attributes.get("bus_type")
    types = {group.args[0]: group for group in library.find("type")}
    if bus_type not in types:
        raise LibertyError(f"{where}: bus {bus.args[0]} has no known bus_type")
    start = int(types[bus_type].attributes["bit_from"])
    end = int(types[bus_type].attributes["bit_to"])
    step = 1 if end >= start else -1
    return [f"{bus.args[0]}[{bit}]" for bit in range(start, end + step, step)]


def read_model(path, cell_name):
    """Every pin of the cell with its direction and timing groups."""
    library = parse_liberty(Path(path).read_text())
    where = str(path)
    templates = templates_of(library, where)
    cells = [cell for cell in library.find("cell") if cell.args[0] == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{where}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    pins = {}

    def add(name, group, inherited):
        direction = group.attributes.get("direction", inherited[0])
        if direction is None:
            raise LibertyError(f"{where}: pin {name} has no direction")
        capacitance = float(group.attributes.get("capacitance", "0"))
        pins[name] = {"direction": direction, "capacitance": capacitance,
                      "timing": inherited[1] + group.find("timing")}

    for pin in cell.find("pin"):
        add(pin.args[0], pin, (None, []))
    for bus in cell.find("bus"):
        bits = {bit.args[0]: bit for bit in bus.find("pin")}
        shared = (bus.attributes.get("direction"), bus.find("timing"))
        for name in bus_bits(library, bus, where):
            if name in bits:
                add(name, bits[name], shared)
            else:
                pins[name] = {"direction": shared[0], "capacitance": float(bus.attributes.get("capacitance", "0")),
                              "timing": list(shared[1])}

    arcs = []
    for name, pin in pins.items():
        for timing in pin["timing"]:
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {}
            for table in timing.groups:
                tables[table.kind] = Table(table, templates, f"{where}: pin {name}, {kind}/{table.kind}")
            arcs.append({"pin": name, "type": kind, "related": related,
                         "sense": timing.attributes.get("timing_sense"),
                         "early": "sdf_cond" in timing.attributes, "tables": tables})
    return pins, arcs


# -----------------------------------------------------------------------------
# Flat timing and constraints
# -----------------------------------------------------------------------------

def read_flat(path):
    flat = {"ports": {}, "in": [], "out": [], "sink": [], "spef": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "spef" and len(fields) == 3:
                flat["spef"] = (int(fields[1]), int(fields[2]))
            elif kind == "port" and len(fields) == 5:
                flat["ports"][fields[1]] = {"direction": fields[2], "clock": fields[3] == "1", "value": fields[4]}
            elif kind == "in" and len(fields) == 12:
                flat["in"].append({"port": fields[1], "transition": fields[2], "min_max": fields[3],
                                   "role": fields[4], "clock": fields[5], "edge": edge_name(fields[6]),
                                   "data": float(fields[7]), "clock_delay": float(fields[8]),
                                   "margin": float(fields[9]), "path_delay": fields[10] == "path_delay",
                                   "endpoint": fields[11]})
            elif kind == "out" and len(fields) == 8:
                flat["out"].append({"port": fields[1], "transition": fields[2], "min_max": fields[3],
                                    "clock": fields[4], "edge": fields[5], "arrival": float(fields[6]),
                                    "start": fields[7]})
            elif kind == "sink" and len(fields) == 6:
                flat["sink"].append({"clock": fields[1], "kind": fields[2], "pin": fields[3],
                                     "early": float(fields[4]), "late": float(fields[5])})
            else:
                raise ValueError
        except ValueError:
            raise LibertyError(f"{path}:{number}: cannot read {line!r}")
    if flat["spef"] is None or not flat["ports"]:
        raise LibertyError(f"{path}: no parasitics or port lines")
    return flat


def edge_name(symbol):
    return {"^": "rise", "v": "fall", "rise": "rise", "fall": "fall", "-": "-"}[symbol]


DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$")
LOAD = re.compile(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$")


def read_constraints(path):
    """The block-wide derates and the output load of the constraints."""
    derates = {}
    load = None
    for line in Path(path).read_text().splitlines():
        match = DERATE.match(line)
        if match:
            derates[(match.group(1), match.group(2))] = float(match.group(3))
        match = LOAD.match(line)
        if match:
            load = float(match.group(1))
    for side in ("early", "late"):
        cell = derates.get((side, "cell_delay"))
        net = derates.get((side, "net_delay"))
        if cell is None or net is None or cell != net:
            raise LibertyError(f"{path}: no single {side} derate for cells and nets")
    if load is None:
        raise LibertyError(f"{path}: no set_load on all outputs")
    return {"early": derates[("early", "cell_delay")], "late": derates[("late", "cell_delay")]}, load


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

TYPE = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")


def compare(model_path, flat_path, sdc_path, cell="tl1"):
    pins, arcs = read_model(model_path, cell)
    flat = read_flat(flat_path)
    derate, load = read_constraints(sdc_path)
    faults = []
    rows = defaultdict(list)

    # Ports against pins
    for name in flat["ports"]:
        if name not in pins:
            faults.append(f"port {name} is not a pin of the model")
    for name in pins:
        if name not in flat["ports"]:
            faults.append(f"model pin {name} is not a port of the netlist")

    # Model arcs by port, kind, clock, edge and transition
    model = {}
    outside_only = {}
    clock_tree = {}
    for arc in arcs:
        where = f"{arc['pin']} {arc['type']}"
        kind = arc["type"]
        match = TYPE.match(kind)
        if match:
            check = "late" if match.group(1) in LATE_CHECKS else "early"
            edge = "rise" if match.group(2) == "rising" else "fall"
            for transition in ("rise", "fall"):
                table = arc["tables"].get(f"{transition}_constraint")
                if table is None:
                    continue
                value = table.at({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}, where)
                key = (arc["pin"], check, arc["related"], edge, transition)
                model[key] = max(model.get(key, value), value)
        elif kind in ("rising_edge", "falling_edge"):
            # The model gives the block's own output wire as the pin's
            # capacitance, and its arcs count it in the load. The timers
            # tried at a top leave an output pin's capacitance out of the
            # net's load, so the arc is also read at the outside load alone.
            edge = "rise" if kind == "rising_edge" else "fall"
            side = "early" if arc["early"] else "late"
            own = pins[arc["pin"]]["capacitance"]
            for transition in ("rise", "fall"):
                table = arc["tables"].get(f"cell_{transition}")
                if table is None:
                    continue
                value = table.at({"input_net_transition": 0.0, "total_output_net_capacitance": load + own}, where)
                outside = table.at({"input_net_transition": 0.0, "total_output_net_capacitance": load}, where)
                key = (arc["pin"], f"out_{side}", arc["related"], edge, transition)
                pick = min if side == "early" else max
                model[key] = pick(model.get(key, value), value)
                outside_only[key] = pick(outside_only.get(key, outside), outside)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            # The rising edge at the port reaches registers on the inverted
            # clock as a fall, through a negative unate arc.
            sense = arc["sense"]
            if sense not in ("positive_unate", "negative_unate"):
                raise LibertyError(f"{model_path}: {where} has the timing sense {sense}")
            table = arc["tables"].get("cell_rise" if sense == "positive_unate" else "cell_fall")
            if table is None:
                raise LibertyError(f"{model_path}: {where} has no table for the rising edge")
            value = table.at({"input_net_transition": 0.0}, where)
            key = (arc["pin"], kind[:3])
            pick = min if kind.startswith("min") else max
            clock_tree[key] = pick(clock_tree.get(key, value), value)
        elif kind in ("min_pulse_width", "minimum_period"):
            continue
        else:
            raise LibertyError(f"{model_path}: {where}: timing type not compared by this check")

    # Flat figures on the same keys. Checks carry the derates in both; the
    # model's delay arcs carry none, since the top derates them as cells.
    flat_values = {}
    path_delays = defaultdict(list)
    for row in flat["in"]:
        if row["path_delay"] or row["clock"] == "-":
            path_delays[row["port"]].append(row)
            continue
        role = row["role"]
        if role in LATE_CHECKS and row["min_max"] == "max":
            check = "late"
            value = row["data"] - row["clock_delay"] + row["margin"]
        elif role in EARLY_CHECKS and row["min_max"] == "min":
            check = "early"
            value = row["clock_delay"] - row["data"] + row["margin"]
        else:
            raise LibertyError(f"{flat_path}: check {role} ({row['min_max']}) from {row['port']} is not compared by this check")
        key = (row["port"], check, row["clock"], row["edge"], row["transition"])
        flat_values[key] = max(flat_values.get(key, value), value)
    for row in flat["out"]:
        side = "late" if row["min_max"] == "max" else "early"
        key = (row["port"], f"out_{side}", row["clock"], row["edge"], row["transition"])
        pick = max if side == "late" else min
        flat_values[key] = pick(flat_values.get(key, row["arrival"]), row["arrival"])

    labels = {"late": "setup", "early": "hold", "out_late": "clock to output, late", "out_early": "clock to output, early"}
    bounded = set(path_delays)
    for key in sorted(set(model) | set(flat_values)):
        port, kind, clock, edge, transition = key
        if key not in flat_values and port in bounded:
            continue
        scale = {"out_late": derate["late"], "out_early": derate["early"]}.get(kind, 1.0)
        if key not in flat_values:
            faults.append(f"{labels[kind]} arc of {port} from {clock} {edge} ({transition}) has no flat path")
            continue
        if key not in model:
            faults.append(f"{port}: no {labels[kind]} arc from {clock} {edge} ({transition}) in the model")
            continue
        model_value = model[key] * scale
        difference = model_value - flat_values[key]

        # Easier is a smaller requirement or a later clock to output, except
        # for the earliest clock to output, which is easier when later.
        easier = difference if kind == "out_early" else -difference
        outside = outside_only[key] * scale - flat_values[key] if key in outside_only else None
        rows[kind].append((port, clock, edge, transition, model_value, flat_values[key], difference, outside))
        if easier > OPTIMISM_PS or -easier > PESSIMISM_PS:
            faults.append(f"{port}: {labels[kind]} from {clock} {edge} ({transition}) is {model_value:.2f} ps "
                          f"in the model and {flat_values[key]:.2f} ps flat, "
                          f"{abs(difference):.2f} ps {'easier' if easier > 0 else 'harder'}")

    # Every port has an arc, unless the flat block times nothing through it
    timed = {key[0] for key in model} | {pin for pin, _ in clock_tree}
    flat_timed = {key[0] for key in flat_values} | set(path_delays)
    untimed = []
    for name, port in sorted(flat["ports"].items()):
        if name in timed:
            continue
        if port["clock"]:
            faults.append(f"clock port {name} has no clock tree arcs in the model")
        elif name in flat_timed:
            faults.append(f"port {name} has no arc in the model")
        else:
            untimed.append((name, port["value"]))

    # Ports that the block bounds by a path delay. The model leaves such
    # exceptions out and carries an ordinary check arc instead, which no flat
    # check matches; both figures are listed.
    for port, found in sorted(path_delays.items()):
        arcs_of_port = sorted((key, value) for key, value in model.items() if key[0] == port)
        longest = max(row["data"] for row in found)
        rows["path_delay"].append((port, len(found), longest, arcs_of_port))

    # Clock insertion
    insertion = []
    for clock in sorted({row["clock"] for row in flat["sink"]}):
        registers = [row for row in flat["sink"] if row["clock"] == clock]
        if not registers:
            faults.append(f"no register clock pin of {clock} in the flat timing")
            continue
        early = min(row["early"] for row in registers)
        late = max(row["late"] for row in registers)
        mean = sum((row["early"] + row["late"]) / 2 for row in registers) / len(registers)
        least = clock_tree.get((clock, "min"))
        most = clock_tree.get((clock, "max"))
        if least is None or most is None:
            faults.append(f"clock {clock}: the model has no clock tree arcs")
            continue
        model_early = least * derate["early"]
        model_late = most * derate["late"]
        insertion.append((clock, len(registers), mean, early, model_early, late, model_late))
        for side, flat_value, model_value in (("earliest", early, model_early), ("latest", late, model_late)):
            if abs(model_value - flat_value) > OPTIMISM_PS:
                faults.append(f"clock {clock}: {side} insertion is {model_value:.2f} ps in the model "
                              f"and {flat_value:.2f} ps flat")

    return rows, insertion, untimed, faults, derate, load, flat["spef"]


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def labels_of(kind):
    return {"late": "setup", "early": "hold", "out_late": "clock to output, late",
            "out_early": "clock to output, early"}[kind]


def report(args, rows, insertion, untimed, faults, derate, load, spef):
    lines = [
        f"Timing model of tl1 at {args.corner} against the block's flat timing",
        "",
        f"Model        {args.liberty}",
        f"Flat         {args.flat} (nets {spef[0]}, drivers without parasitics {spef[1]})",
        f"Constraints  {args.sdc}",
        f"Conditions   ideal clock and data ports; outputs at {load:g} fF outside plus the model's own pin",
        f"             capacitance; the model's delay and clock tree arcs carry no derate and are",
        f"             scaled by {derate['late']:g} (late) and {derate['early']:g} (early), as the chip's derates scale a cell",
        f"Tolerance    {OPTIMISM_PS:g} ps easier or {PESSIMISM_PS:g} ps harder than the flat block",
        "",
    ]
    titles = [("late", "Setup"), ("early", "Hold"), ("out_late", "Clock to output, late"),
              ("out_early", "Clock to output, early")]
    for kind, title in titles:
        found = rows.get(kind, [])
        lines.append(f"{title} (ps), {len(found)} arcs, the three {'earliest' if kind == 'out_early' else 'largest'}:")
        if not found:
            lines.append("")
            continue
        outputs = kind.startswith("out")
        header = f"  {'port':<18}{'clock':<9}{'edge':<6}{'data':<6}{'model':>10}{'flat':>10}{'diff':>8}"
        lines.append(header + (f"{'outside':>9}" if outputs else ""))
        order = sorted(found, key=lambda row: row[4], reverse=(kind != "out_early"))
        largest = max(found, key=lambda row: abs(row[6]))
        shown = order[:WORST_ROWS] + ([largest] if largest not in order[:WORST_ROWS] else [])
        for port, clock, edge, transition, model_value, flat_value, difference, outside in shown:
            line = f"  {port:<18}{clock:<9}{edge:<6}{transition:<6}{model_value:>10.2f}{flat_value:>10.2f}{difference:>8.2f}"
            lines.append(line + (f"{outside:>9.2f}" if outputs else ""))
        lines.append(f"  largest difference {largest[6]:+.2f} ps at {largest[0]} ({largest[1]} {largest[2]}, {largest[3]})")
        if outputs:
            worst = max(found, key=lambda row: abs(row[7]))
            lines.append(f"  read at {load:g} fF alone, as a top that leaves the pin capacitance out: "
                         f"{worst[7]:+.2f} ps at {worst[0]} ({worst[3]})")
        lines.append("")

    easier_arcs = []
    for kind, _ in titles:
        for row in rows.get(kind, []):
            easier = row[6] if kind == "out_early" else -row[6]
            if easier > 0.0:
                easier_arcs.append((easier, kind, row))
    if easier_arcs:
        easier, kind, row = max(easier_arcs, key=lambda item: item[0])
        lines.append(f"Arcs easier than the flat block: {len(easier_arcs)}, the most by {easier:.2f} ps "
                     f"({labels_of(kind)} of {row[0]}, {row[1]} {row[2]}, {row[3]})")
    else:
        lines.append("Arcs easier than the flat block: 0")
    lines.append("")

    lines.append("Clock insertion at the register clock pins (ps), flat: mean of early and late, earliest and")
    lines.append("latest; model: its clock tree arcs from the rising edge at the port")
    lines.append(f"  {'clock':<9}{'regs':>7}{'mean':>9}{'early':>9}{'model':>9}{'late':>9}{'model':>9}")
    for clock, registers, mean, early, model_early, late, model_late in insertion:
        lines.append(f"  {clock:<9}{registers:>7}{mean:>9.2f}{early:>9.2f}{model_early:>9.2f}{late:>9.2f}{model_late:>9.2f}")
    lines.append("")

    if rows.get("path_delay"):
        lines.append("Ports that the block bounds by a path delay, where the model carries ordinary checks:")
        for port, count, longest, arcs_of_port in rows["path_delay"]:
            given = ", ".join(f"{'setup' if key[1] == 'late' else 'hold'} to {key[2]} {key[3]} ({key[4]}) {value:.2f}"
                              for key, value in arcs_of_port) or "no arc"
            lines.append(f"  {port}: {count} path-delay ends, longest path {longest:.2f} ps; model: {given}")
        lines.append("")
    if untimed:
        lines.append(f"Ports that neither the model nor the flat block times in this mode: {len(untimed)}")
        lines.append("  " + " ".join(f"{name}={value}" if value != "X" else name for name, value in untimed))
        lines.append("")

    for fault in faults[:40]:
        lines.append(f"FAIL {fault}")
    if len(faults) > 40:
        lines.append(f"FAIL and {len(faults) - 40} more")
    lines.append(f"MODEL {args.corner}: " + ("FAIL" if faults else "PASS"))
    return lines


def write_arcs(path, rows, derate):
    """Every compared arc: port, kind, clock, edge, transition, the model's
    value as compared, the flat value, how much easier the model is (negative
    where harder) and the scale that the comparison put on the model."""
    lines = ["# port\tkind\tclock\tedge\ttransition\tmodel_ps\tflat_ps\teasier_ps\tscale"]
    for kind in ("late", "early", "out_late", "out_early"):
        scale = {"out_late": derate["late"], "out_early": derate["early"]}.get(kind, 1.0)
        for port, clock, edge, transition, model_value, flat_value, difference, _ in rows.get(kind, []):
            easier = difference if kind == "out_early" else -difference
            lines.append(f"{port}\t{kind}\t{clock}\t{edge}\t{transition}\t{model_value:.6f}\t{flat_value:.6f}"
                         f"\t{easier:.6f}\t{scale:g}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the timing model's port arcs with the flat block.")
    parser.add_argument("--liberty", required=True, help="timing model of one corner")
    parser.add_argument("--flat", required=True, help="port timing written by port_timing.tcl at the same corner")
    parser.add_argument("--sdc", required=True, help="constraints that both were made with")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", default="tl1")
    parser.add_argument("-o", "--output", help="table file")
    parser.add_argument("--arcs", help="every compared arc, one a line, for model_margin.py measure")
    args = parser.parse_args()

    try:
        rows, insertion, untimed, faults, derate, load, spef = compare(args.liberty, args.flat, args.sdc, args.cell)
    except (LibertyError, OSError) as error:
        print(f"MODEL {args.corner}: FAIL cannot read: {error}")
        return 1
    lines = report(args, rows, insertion, untimed, faults, derate, load, spef)
    if args.arcs:
        write_arcs(args.arcs, rows, derate)
    if args.output:
        Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
