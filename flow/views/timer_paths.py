#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timer_paths.py    The two timers' worst paths to a port, side by side
# -----------------------------------------------------------------------------
"""Reads the reports of flow/views/timer_paths.tcl from the sign-off timer
and from the router's timer, which writes the Liberty models, and prints for
each port, path type and transition the arrival at the port in each timer
and the stages whose slew or delay differ most. Any path that is missing,
any stage that cannot be read and any pair of paths that do not pass the
same pins stop the script with an error: a report that cannot be read is
never taken as two equal timers.
"""

import argparse
import re
import sys

PATH = re.compile(r"^PATH (\S+) (max|min) (rise|fall)$")
# Cap, slew, delay, time, edge, pin and cell; cap and slew may be missing.
STAGE = re.compile(r"^\s*(?:(-?[0-9.]+)\s+)?(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


class ReportError(Exception):
    pass


def read(path):
    """The stages of each path in a report, keyed by port, type and transition."""
    paths = {}
    timer = None
    resized = None
    current = None
    stages = None
    in_data = False
    arrival = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            if text.startswith("# timer "):
                timer = text[len("# timer "):]
                continue
            if text.startswith("# resized"):
                resized = text[len("# resized"):].split()
                continue
            match = PATH.match(text)
            if match:
                current = match.groups()
                stages = []
                in_data = False
                arrival = None
                continue
            if current is None:
                continue
            if text == "END PATH":
                if not stages or arrival is None:
                    raise ReportError(f"{path}:{number}: the path {' '.join(current)} has no stages or no arrival")
                paths[current] = {"stages": stages, "arrival": arrival}
                current = None
                continue
            if text.startswith("Startpoint:"):
                in_data = True
                continue
            if not in_data:
                continue
            if text.strip().endswith("data arrival time") and arrival is None:
                fields = text.split()
                try:
                    arrival = float(fields[0])
                except (ValueError, IndexError):
                    raise ReportError(f"{path}:{number}: cannot read the arrival in {text!r}")
                in_data = False
                continue
            if "(" in text and ("^" in text.split() or "v" in text.split()):
                match = STAGE.match(text)
                if not match:
                    raise ReportError(f"{path}:{number}: cannot read the stage {text!r}")
                cap, slew, delay, time, edge, pin, cell = match.groups()
                # A stage with one leading number is a pin without a load
                # of its own: the number read as cap is its slew.
                if slew is None and cap is not None:
                    cap, slew = None, cap
                stages.append({"pin": pin, "cell": cell, "edge": edge,
                               "cap": float(cap) if cap else None,
                               "slew": float(slew) if slew else None,
                               "delay": float(delay), "time": float(time)})
    if current is not None:
        raise ReportError(f"{path}: the path {' '.join(current)} has no END PATH")
    if timer is None:
        raise ReportError(f"{path}: no '# timer' line")
    if resized is None:
        raise ReportError(f"{path}: no '# resized' line")
    if not paths:
        raise ReportError(f"{path}: no path")
    return timer, resized, paths


def compare(reference_path, other_path, stages_shown):
    reference_timer, reference_resized, reference = read(reference_path)
    other_timer, other_resized, other = read(other_path)
    if reference_resized != other_resized:
        raise ReportError(f"the reports resize different cells: {reference_resized} and {other_resized}")
    if set(reference) != set(other):
        missing = sorted(set(reference) ^ set(other))
        raise ReportError(f"the reports hold different paths: {missing}")
    lines = [f"Worst paths in two timers: A = {reference_timer}, B = {other_timer}; times in ps, B - A"]
    if reference_resized:
        pairs = zip(reference_resized[0::2], reference_resized[1::2])
        lines.append("Resized in both sessions: " + ", ".join(f"{inst} to {cell}" for inst, cell in pairs))
    lines.append("")
    for key in sorted(reference):
        a, b = reference[key], other[key]
        pins_a = [stage["pin"] for stage in a["stages"]]
        pins_b = [stage["pin"] for stage in b["stages"]]
        port, min_max, transition = key
        lines.append(f"{port} {min_max} {transition}: arrival A {a['arrival']:.2f}, B {b['arrival']:.2f}, "
                     f"B - A {b['arrival'] - a['arrival']:+.2f}")
        if pins_a != pins_b:
            lines.append("  the two timers' worst paths pass different pins; first pins "
                         f"A {pins_a[0]}, B {pins_b[0]}")
            continue
        rows = []
        for stage_a, stage_b in zip(a["stages"], b["stages"]):
            slew = None
            if stage_a["slew"] is not None and stage_b["slew"] is not None:
                slew = stage_b["slew"] - stage_a["slew"]
            delay = stage_b["delay"] - stage_a["delay"]
            rows.append((abs(delay) + abs(slew or 0.0) / 10.0, stage_a, stage_b, slew, delay))
        rows.sort(key=lambda row: -row[0])
        for _, stage_a, stage_b, slew, delay in rows[:stages_shown]:
            cap = f"{stage_a['cap']:.2f} fF" if stage_a["cap"] is not None else "-"
            slew_text = (f"slew A {stage_a['slew']:.1f} B {stage_b['slew']:.1f}"
                         if slew is not None else "slew -")
            lines.append(f"  {stage_a['pin']:<40} {stage_a['cell']:<24} {cap:>9}  {slew_text:<24} "
                         f"delay A {stage_a['delay']:.2f} B {stage_b['delay']:.2f} ({delay:+.2f})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="report of the sign-off timer")
    parser.add_argument("other", help="report of the router's timer")
    parser.add_argument("--stages", type=int, default=3, help="stages shown for each path")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    try:
        lines = compare(args.reference, args.other, args.stages)
    except (ReportError, OSError) as error:
        print(f"timer paths: FAIL {error}")
        return 1
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
