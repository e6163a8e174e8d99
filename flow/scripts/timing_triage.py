#!/usr/bin/env python3
"""Timing triage: group the worst paths of timing reports by start and end unit.

Reads path reports in the timer's full format (report_checks -format full or
full_clock_expanded, with -fields including fanout) and prints, for setup
paths at SS and hold paths at FF, one row per pair of start unit and end unit:
the number of paths, the worst slack, and the share of cell delay, wire delay
and clock skew in the group's worst path and on average over the group; then
the five worst paths of each report.

Usage (no make needed):
  python3 flow/scripts/timing_triage.py --signoff build/signoff/tl1/timing
      (reads <mode>/SS/setup.rpt and <mode>/FF/hold.rpt for the modes
       func, shift and mbist; --modes names others)
  python3 flow/scripts/timing_triage.py --setup FILE --hold FILE
      (reports of a stage, as flow/scripts/stage_paths.tcl writes them)

Rules:
- A path's lines up to "data arrival time" are the launch clock (clock edge,
  source latency or network delay, and the clock tree's pins up to and
  including the startpoint's own clock pin, or up to "input external delay"
  for a port) and then the data path.  A path without a clock edge line
  (a max_delay/min_delay path without clock latency) is all data path and
  starts at the time of its first line.
- Data path: a pin line with Fanout (and Cap) is a driver (output) pin; its
  Delay counts as cell delay (a port's "(in)" line is its input drive).  A
  pin line without Fanout is a load (input) pin or an "(out)" port; its Delay
  is the net from the driver and counts as wire delay.  This holds as read
  only if the report shows input pins (-fields input_pins): without them the
  timer leaves out each cell's input pin line and adds that net's delay to
  the next driver line, so cell delay then includes the nets into the cells
  and wire delay is only the net into the endpoint.  The script says, for
  each report, which of the two it read (two driver lines of different
  cells in a row: input pins left out; two outputs of one cell, such as a
  full adder's CON and SN, are an arc of that cell).  External delay is in
  neither.
  Launch edge + launch latency + external delay + cell + wire must give the
  report's data arrival time to its rounding, or the script fails.
- Skew = capture clock latency - launch clock latency, each the clock
  arrival at its register less the edge time, which must equal the sum of
  the source latency, network delay and clock-tree pin lines of its side
  (before uncertainty, reconvergence pessimism and library time); "-"
  where a side has no clock.  Positive skew helps setup and hurts hold.
- Shares = cell, wire and |skew| over their sum, in percent.
- Unit of a start or end point: a port is port:<name>, the bits of a bus
  one unit (port:reg_rdata for reg_rdata[31]); otherwise the first
  two hierarchy levels of its flattened name (levels split at "."; the leaf
  cell is not a level), so u_front.u_fill.room_one$_SDFF_PP1_ ->
  u_front.u_fill and u_tap.state[2]$_DFF_PN1_ -> u_tap; the macro wrappers
  u_bank0..3 and u_rob0..7 are units of their own; "/pin" is dropped.
- Times are read in ns (the sign-off reports' unit, and the one that
  stage_paths.tcl sets) and printed in ps; --unit ps reads ps reports.
- A line that matches none of the known forms (latch time borrowing
  included), a path without endpoint, arrival, required time or slack, and a
  missing, empty or pathless report make the script fail, naming the file
  and line.  tests/cases/timing_triage_bad.rpt is one hold path of the
  sign-off's func/FF report with a digit of line 23 corrupted; the script
  must fail on it at that line:
  python3 flow/scripts/timing_triage.py --hold tests/cases/timing_triage_bad.rpt
"""
import argparse
import os
import re
import sys

LABEL = re.compile(
    r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|(inter-)?clock uncertainty|clock reconvergence pessimism|(input|output) external delay"
    r"|library (setup|hold|recovery|removal) time|max_delay|min_delay|data (arrival|required) time"
    r"|slack \((MET|VIOLATED)\)")
SKIP = re.compile(r"Path Type: (max|min)|Corner: \S+|-+|\s*|No paths found\.")
CLOCK_LINES = ("clock source latency", "clock network delay")
MACRO_WRAPPER = re.compile(r"u_(bank|rob)\d+$")


class TriageError(Exception):
    pass


def fail(where, text):
    raise TriageError(f"{where}: {text}")


def parse_report(path):
    """The paths of one report, each analysed into slack, cell, wire and skew."""
    if not os.path.isfile(path):
        fail(path, "report missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read().splitlines()
    if not any(line.strip() for line in text):
        fail(path, "report empty")
    paths, path_, columns, desc_at = [], None, None, 0
    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        names = line.split()
        point_line = re.match(r"(Startpoint|Endpoint): (\S+)(.*)$", line)
        if path_ and names[-1:] == ["Description"] and "Time" in names:
            if not {"Fanout", "Delay"} <= set(names):
                fail(where, "column header without Fanout or Delay (report with -fields {input_pins fanout cap slew})")
            columns = {m.end(): m.group() for m in re.finditer(r"\S+", line) if m.group() != "Description"}
            desc_at = line.index("Description")
        elif point_line and point_line.group(1) == "Startpoint":
            path_, columns = {"file": path, "line": number, "start": point_line.group(2),
                              "note": point_line.group(3), "group": "", "body": []}, None
            paths.append(path_)
        elif point_line and path_ and "end" not in path_:
            path_["end"], path_["end_note"] = point_line.group(2), point_line.group(3)
        elif line.startswith("Path Group: ") and path_:
            path_["group"] = line.split(":", 1)[1].strip()
        elif SKIP.fullmatch(line):
            pass
        elif re.fullmatch(r"\s+\(.+\)", line) and path_ and columns is None:
            path_["end_note" if "end" in path_ else "note"] += line
        elif path_ is None or columns is None:
            fail(where, f"line not understood: {line.strip()!r}")
        elif not re.fullmatch(r"\s*(\S+ \(net\)|\(unconnected\))", line):
            path_["body"].append(parse_line(line, where, columns, desc_at))
    if not paths:
        fail(path, "no paths in report")
    return [analyse(p) for p in paths]


def parse_line(line, where, columns, desc_at):
    values, digits = {}, 0
    for token in re.finditer(r"\S+", line[:desc_at - 2]):
        if token.end() not in columns:
            fail(where, f"value {token.group()!r} under no column: {line.strip()!r}")
        try:
            values[columns[token.end()]] = float(token.group())
        except ValueError:
            fail(where, f"value {token.group()!r} is not a number: {line.strip()!r}")
        digits = max(digits, len(token.group().partition(".")[2]))
    edge, desc = line[desc_at - 2:desc_at].strip(), line[desc_at:].strip()
    if "Time" not in values or edge not in ("", "^", "v"):
        fail(where, f"line not understood: {line.strip()!r}")
    if LABEL.fullmatch(desc):
        return {"kind": desc, "where": where, "digits": digits, **values}
    pin = re.fullmatch(r"(\S+) \((.+)\)", desc)
    if not edge or not pin:
        fail(where, f"line not understood: {line.strip()!r}")
    return {"kind": "pin", "pin": pin.group(1), "where": where, "digits": digits, **values}


def close(total, time, lines, where, what):
    digits = max(line["digits"] for line in lines)
    if abs(total - time) > (len(lines) + 1) * 0.5 * 10 ** -digits:
        fail(where, f"{what}: delays sum to {total:.4f}, the report says {time:.4f}")


def clock_side(lines, where, stop):
    """Edge time, clock latency and index of the first line after the clock, for one side of a path."""
    if not lines or not re.fullmatch(r"clock \S+ \((rise|fall) edge\)", lines[0]["kind"]):
        return None, None, 0
    edge, latency, index = lines[0]["Time"], 0.0, len(lines)
    for i, line in enumerate(lines[1:], 1):
        if line["kind"].startswith(CLOCK_LINES) or line["kind"] == "pin":
            latency += line.get("Delay", 0.0)
            if stop and line["kind"] == "pin" and stop(line):
                index = i + 1
                break
        elif line["kind"] == "input external delay" or not stop:
            index = i
            break
        else:
            fail(line["where"], f"{line['kind']!r} in the launch clock")
    else:
        if stop:
            fail(where, "the launch clock never reaches the startpoint")
    # The clock path to an input delay's reference pin is printed without the edge time: take the next line's.
    if index < len(lines) and lines[index]["kind"] == "input external delay":
        arrival, checked = lines[index]["Time"] - lines[index]["Delay"], lines[:index + 1]
    else:
        arrival, checked = lines[index - 1]["Time"], lines[:index]
    close(edge + latency, arrival, checked, where, "clock latency")
    return edge, arrival - edge, index  # latency from the printed time: rounded once, not at every line


def analyse(p):
    where = f"{p['file']}:{p['line']}"
    kinds = [line["kind"] for line in p["body"]]
    for needed in ("data arrival time", "data required time"):
        if needed not in kinds:
            fail(where, f"path without {needed!r}")
    slack = [line["Time"] for line in p["body"] if line["kind"].startswith("slack")]
    if "end" not in p or not slack:
        fail(where, "path without a slack" if slack == [] else "path without an endpoint")
    arrive_at, require_at = kinds.index("data arrival time"), kinds.index("data required time")
    arrival, required = p["body"][:arrive_at], p["body"][arrive_at + 1:require_at]
    start, end = point(p["start"], p["note"]), point(p["end"], p["end_note"])
    launch_edge, launch, data_at = clock_side(
        arrival, where, lambda line: not start.startswith("port:") and line["pin"].rsplit("/", 1)[0] == start)
    capture = clock_side(required, where, None)[1]
    cell = wire = external = 0.0
    inputs, previous = set(), None  # how the report shows input pins: driver after driver, or after a load
    for i, line in enumerate(arrival[data_at:]):
        if line["kind"] == "input external delay":
            external += line["Delay"]
        elif line["kind"] != "pin" or "Delay" not in line:
            fail(line["where"], f"{line['kind']!r} line without a delay in the data path")
        elif "Fanout" in line:
            cell += line["Delay"]
            driver = ("driver", line["pin"].rsplit("/", 1)[0])  # two outputs of one cell: an arc, no net
            inputs |= {"shown"} if previous == ("load",) else {"hidden"} if previous not in (None, driver) else set()
        else:
            wire += line["Delay"]
        previous = None if line["kind"] != "pin" else driver if "Fanout" in line else ("load",) if i else None
    if launch_edge is None:  # no launch clock: the path starts at the time of its first line
        launch_edge = arrival[0]["Time"] - arrival[0].get("Delay", 0.0)
    close(launch_edge + (launch or 0.0) + external + cell + wire, p["body"][arrive_at]["Time"],
          arrival, where, "data arrival")
    skew = capture - launch if launch is not None and capture is not None else None
    return {"start": start, "end": end, "group": p["group"], "slack": slack[0], "cell": cell,
            "wire": wire, "skew": skew, "inputs": inputs}


def point(name, note):
    if re.search(r"\((input|output|bidirect|inout) port", note):
        return "port:" + name
    return name.rsplit("/", 1)[0]


def unit(name):
    if name.startswith("port:"):
        return re.sub(r"\[\d+\]$", "", name)
    levels = name.split(".")[:-1]
    if not levels:
        return "top"
    return levels[0] if MACRO_WRAPPER.match(levels[0]) else ".".join(levels[:2])


def shares(p):
    parts = (p["cell"], p["wire"], abs(p["skew"] or 0.0))
    total = sum(parts)
    return tuple(100.0 * v / total if total > 0 else 0.0 for v in parts)


def split(values):
    return "/".join(f"{v:.0f}" for v in values)


def fmt_skew(value, scale):
    return "-" if value is None else f"{value * scale:+.1f}"


def triage(title, paths, scale):
    print(f"\n== {title}: {len(paths)} paths ==")
    inputs = set().union(*(p["inputs"] for p in paths))
    if "hidden" in inputs:
        print("  input pins not in the report: cell = cell arcs plus the nets into them, wire = net into the endpoint")
    else:
        print("  input pins in the report: cell = cell arcs, wire = nets" if inputs else
              "  no path with two cells: cell = the start's cell arc, wire = net into the endpoint")
    groups = {}
    for p in paths:
        groups.setdefault((unit(p["start"]), unit(p["end"])), []).append(p)
    width = max(len(f"{a} -> {b}") for a, b in groups)
    print(f"  {'start unit -> end unit':<{width}} {'n':>3} {'worst ps':>9}   worst path: cell/wire/skew %"
          f"  skew ps   group mean: cell/wire/skew %")
    for (a, b), members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        mean = [sum(shares(p)[i] for p in members) / len(members) for i in range(3)]
        print(f"  {a + ' -> ' + b:<{width}} {len(members):>3} {worst['slack'] * scale:>9.1f}   "
              f"{split(shares(worst)):>26}  {fmt_skew(worst['skew'], scale):>7}   {split(mean):>26}")
    print("  five worst paths: slack ps | cell ps wire ps skew ps | cell/wire/skew % | path group | start -> end")
    for p in sorted(paths, key=lambda p: p["slack"])[:5]:
        print(f"  {p['slack'] * scale:8.1f} | {p['cell'] * scale:6.1f} {p['wire'] * scale:6.1f} "
              f"{fmt_skew(p['skew'], scale):>7} | {split(shares(p)):>8} | {p['group']} | {p['start']} -> {p['end']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--signoff", help="sign-off timing folder holding <mode>/<corner>/setup.rpt and hold.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--setup", help="setup path report of a stage")
    parser.add_argument("--hold", help="hold path report of a stage")
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the reports")
    args = parser.parse_args()
    scale = 1000.0 if args.unit == "ns" else 1.0
    jobs = []
    if args.signoff:
        for mode in args.modes:
            jobs.append((f"{mode}: setup at SS", os.path.join(args.signoff, mode, "SS", "setup.rpt")))
            jobs.append((f"{mode}: hold at FF", os.path.join(args.signoff, mode, "FF", "hold.rpt")))
    jobs += [(kind, name) for kind, name in (("setup", args.setup), ("hold", args.hold)) if name]
    if not jobs:
        parser.error("give --signoff DIR, or --setup FILE and/or --hold FILE")
    try:
        results = [(f"{title} [{name}]", parse_report(name)) for title, name in jobs]
    except TriageError as error:
        sys.exit(f"timing_triage: FAIL: {error}")
    for title, paths in results:
        triage(title, paths, scale)


if __name__ == "__main__":
    main()
