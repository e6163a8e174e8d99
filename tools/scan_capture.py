#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_capture.py    Scan capture simulation against the synthesized netlist
# -----------------------------------------------------------------------------
"""Compare one scan capture cycle of the final netlist with the synthesized one in Poppy.

signoff/scripts/capture_bench.py writes both benches and patterns.json, and
signoff/scripts/cell_models.py the cells' models. The final netlist loads
each pattern through the chains and unloads the captured state at scan_out.
The synthesized netlist, which has no scan logic, takes the same state by
deposit. Every chain flop and every flop outside the chains is compared
after each capture. A flop whose reference value is unknown is excluded and
counted, and the check fails when the excluded share exceeds --max-excluded.
Its default is 0, because the benches set every flop, every macro read
register and every input, so an unknown value marks a state element that the
benches missed.
"""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

CHAINS = "build/flow/orfs/reports/asap7/tl1/base/scan_chains.txt"
REPORTED = 20


# No --cache: a rerun of unchanged benches from a kept cache took a tenth of
# the time of the first run, so every run builds and simulates afresh.
def run_poppy(top, netlist, bench, out, log):
    models = [os.path.join(out, "cells.v"), "tb/models/clock_gates.sv"] + sorted(glob.glob("rtl/models/*.sv"))
    command = ["poppy", "sim", "--top", top, "--timescale", "1ns/1ps",
               "--threads", "4", "--build-threads", "4", *models, netlist, os.path.join(out, bench)]
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, time.monotonic() - start


# Every line of the log is one of the bench's own, or the check fails
def read_log(log, failures):
    lines = {}
    done = False
    for number, line in enumerate(open(log), 1):
        words = line.split()
        if line.strip() == "CAPTURE BENCH DONE":
            done = True
        elif len(words) == 3 and words[0] in ("LOADED", "OUTSIDE", "REFERENCE") and words[1].isdigit():
            lines[(words[0], int(words[1]))] = words[2][::-1]
        elif len(words) == 4 and words[0] == "UNLOADED" and words[1].isdigit() and words[2].isdigit():
            lines[("UNLOADED", int(words[1]), int(words[2]))] = words[3][::-1]
        else:
            failures.append(f"{log}:{number}: unparsed line '{line.rstrip()[:120]}'")
    if not done:
        failures.append(f"{log}: no line CAPTURE BENCH DONE")
    return lines


def expect(lines, key, length, log, failures):
    value = lines.get(key)
    if value is None:
        failures.append(f"{log}: no {' '.join(str(part) for part in key)} line")
    elif len(value) != length:
        failures.append(f"{log}: {' '.join(str(part) for part in key)} holds {len(value)} bits, not {length}")
        value = None
    return value


# Every mismatch goes to the listing, and the first few to the output too
def report(listing, count, line):
    listing.write(line + "\n")
    if count <= REPORTED:
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final netlist of tl1, chains stitched")
    parser.add_argument("reference", help="synthesized netlist of tl1, before scan insertion")
    parser.add_argument("--chains", default=CHAINS, help="chain listing of the flow")
    parser.add_argument("--out", default="build/checks/capture", help="work folder")
    parser.add_argument("--patterns", help="capture clock of each pattern, CLOCK[:RESET], as the bench writer takes")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first pattern")
    parser.add_argument("--macro-data", choices=["random", "unknown"], default="random",
                        help="macro read data at the capture, as the bench writer takes")
    parser.add_argument("--max-excluded", type=float, default=0.0,
                        help="largest share, in percent, of the flops read after each capture whose "
                             "reference value may be unknown")
    args = parser.parse_args()
    start = time.monotonic()
    if shutil.which("poppy") is None:
        sys.exit("capture: FAIL, poppy is not on PATH")

    # Benches and cell models
    os.makedirs(args.out, exist_ok=True)
    command = [sys.executable, "signoff/scripts/capture_bench.py", args.netlist, args.reference,
               "--chains", args.chains, "--out", args.out, "--seed", str(args.seed), "--macro-data", args.macro_data]
    if args.patterns:
        command += ["--patterns", args.patterns]
    bench = subprocess.run(command)
    library = subprocess.run([sys.executable, "signoff/scripts/cell_models.py", os.path.join(args.out, "cells.v")])
    if bench.returncode != 0 or library.returncode != 0:
        sys.exit("capture: FAIL, no bench")
    record = json.load(open(os.path.join(args.out, "patterns.json")))

    # Simulations
    failures = []
    reference_log = os.path.join(args.out, "reference.log")
    final_log = os.path.join(args.out, "final.log")
    status, seconds = run_poppy("tl1_capture_ref_tb", args.reference, "tl1_capture_ref_tb.sv", args.out, reference_log)
    print(f"capture: reference bench, Poppy exit {status}, {seconds:.0f} s ({reference_log})")
    if status != 0:
        failures.append(f"Poppy exit {status} on the reference bench")
    status, seconds = run_poppy("tl1_capture_tb", args.netlist, "tl1_capture_tb.sv", args.out, final_log)
    print(f"capture: final bench, Poppy exit {status}, {seconds:.0f} s ({final_log})")
    if status != 0:
        failures.append(f"Poppy exit {status} on the final bench")
    reference = read_log(reference_log, failures)
    final = read_log(final_log, failures)

    # Chain flop k of chain c leaves scan_out before shift L-1-k, with its polarity
    names = []
    places = []
    for chain in record["chains"]:
        length = len(chain["flops"])
        for k, (flop, inverted) in enumerate(chain["flops"]):
            names.append(flop)
            places.append((chain["chain"], length - 1 - k, inverted, k))
    outside = record["outside"]
    shifts = record["shifts"]

    compared = excluded = mismatches = outside_compared = outside_excluded = 0
    changes = {}
    listing = open(os.path.join(args.out, "mismatches.txt"), "w")
    for p, pattern in enumerate(record["patterns"]):
        loaded_final = expect(final, ("LOADED", p), len(names), final_log, failures)
        loaded_reference = expect(reference, ("LOADED", p), len(names), reference_log, failures)
        captured_reference = expect(reference, ("REFERENCE", p), len(names), reference_log, failures)
        outside_final = expect(final, ("OUTSIDE", p), len(outside), final_log, failures)
        outside_reference = expect(reference, ("OUTSIDE", p), len(outside), reference_log, failures)
        unloads = [expect(final, ("UNLOADED", p, c), shifts, final_log, failures) for c in range(16)]
        if None in (loaded_final, loaded_reference, captured_reference, outside_final, outside_reference) \
                or None in unloads:
            continue

        # Both netlists must start from the pattern's state
        for which, loaded in (("final", loaded_final), ("reference", loaded_reference)):
            wrong = sum(1 for have, want in zip(loaded, pattern["state"]) if have != want)
            if wrong:
                failures.append(f"pattern {p}: the {which} netlist holds {wrong} flops other than loaded")

        captured = "".join(str(int(unloads[c][t]) ^ inverted) if unloads[c][t] in "01" else unloads[c][t]
                           for c, t, inverted, _ in places)
        pattern_excluded = pattern_mismatches = changed = 0
        for index, (have, want) in enumerate(zip(captured, captured_reference)):
            if want not in "01":
                pattern_excluded += 1
                continue
            if want != pattern["state"][index]:
                changed += 1
            if have != want:
                pattern_mismatches += 1
                c, _, _, k = places[index]
                report(listing, mismatches + pattern_mismatches,
                       f"capture MISMATCH pattern {p} chain {c} position {k} {names[index]}: "
                       f"netlist {have}, reference {want}")
        outside_mismatches = 0
        for index, (have, want) in enumerate(zip(outside_final, outside_reference)):
            if want not in "01":
                outside_excluded += 1
            elif have != want:
                outside_mismatches += 1
                report(listing, mismatches + pattern_mismatches + outside_mismatches,
                       f"capture MISMATCH pattern {p} outside the chains {outside[index]}: "
                       f"netlist {have}, reference {want}")
        outside_compared += len(outside) - sum(1 for want in outside_reference if want not in "01")

        changes[pattern["clock"]] = changes.get(pattern["clock"], 0) + changed
        compared += len(names) - pattern_excluded
        excluded += pattern_excluded
        mismatches += pattern_mismatches + outside_mismatches
        reset = f", {pattern['reset']} low" if pattern["reset"] else ""
        print(f"capture: pattern {p} (seed {pattern['seed']}, {pattern['clock']}{reset}): "
              f"{len(names) - pattern_excluded} chain flops compared, {pattern_excluded} excluded, "
              f"{pattern_mismatches} differ, {changed} changed by the capture; "
              f"{len(outside)} outside the chains, {outside_mismatches} differ")

    listing.close()

    # A clock whose captures change no flop of the reference shows no pulse
    for clock, changed in sorted(changes.items()):
        if changed == 0:
            failures.append(f"no capture on {clock} changed a flop of the reference")

    # Verdict
    unknown = excluded + outside_excluded
    total = compared + outside_compared + unknown
    share = 100.0 * unknown / total if total else 100.0
    if share > args.max_excluded:
        failures.append(f"{unknown} flops ({share:.2f}%) have an unknown reference value, "
                        f"over the bound of {args.max_excluded:.2f}%")
    if mismatches:
        failures.append(f"{mismatches} of {compared + outside_compared} compared flops differ")
    seconds = time.monotonic() - start
    summary = (f"{len(record['patterns'])} pattern(s), {compared} chain flops compared, {excluded} excluded, "
               f"{outside_compared} flops outside the chains compared, {outside_excluded} excluded, "
               f"{share:.2f}% excluded in all, {mismatches} differ, "
               f"{seconds:.0f} s")
    for failure in failures:
        print(f"capture: FAIL, {failure}")
    if failures:
        sys.exit(f"capture: FAIL ({summary})")
    print(f"capture: PASS ({summary})")


if __name__ == "__main__":
    main()
