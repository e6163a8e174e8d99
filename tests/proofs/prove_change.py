#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove_change.py    Prove that a change to the memory BIST controller shows
#                    at no pin that the macros or the TAP read
# -----------------------------------------------------------------------------
"""Build tests/proofs/mbist_miter.sv around rtl/tl1_mbist.sv and a copy with
PATCH applied, map it to an and-inverter graph with Yosys from a start of
zeros, and run ABC's property-directed reachability on its one output.

Exit 0 and 'proof: PROVED' when no input sequence from reset makes the copies
differ; exit 1 and 'proof: FAIL' with the frame when one does; exit 2 and
'proof: ERROR' on anything else (a tool missing or failing, a time-out, an
undecided or unparsed result). Nothing else counts as a pass.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch", help="the change, as a patch to rtl/tl1_mbist.sv (-p1 from the root)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--unmasked", action="store_true",
                        help="count every pin in every cycle, write data while idle too")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the proof")
    arguments = parser.parse_args()

    rtl = pathlib.Path(arguments.rtl).resolve()
    patch = pathlib.Path(arguments.patch).resolve()
    out = pathlib.Path(arguments.out).resolve()
    for path in (rtl / "tl1_mbist.sv", rtl / "tl1_sync.sv", patch):
        if not path.is_file():
            fail(f"{path} is missing")
    shutil.rmtree(out, ignore_errors=True)
    (out / "changed" / "rtl").mkdir(parents=True)

    # The changed copy, under its own module name
    shutil.copy(rtl / "tl1_mbist.sv", out / "changed" / "rtl" / "tl1_mbist.sv")
    run(["patch", "-s", "-d", str(out / "changed"), "-p1", "-i", str(patch)], out / "patch.log", 60)
    changed = out / "changed" / "rtl" / "tl1_mbist.sv"
    text, count = re.subn(r"^module tl1_mbist \(", "module tl1_mbist_changed (",
                          changed.read_text(), flags=re.M)
    if count != 1:
        fail(f"{count} module headers named tl1_mbist in the changed copy, expected 1")
    if text == (rtl / "tl1_mbist.sv").read_text().replace("module tl1_mbist (", "module tl1_mbist_changed ("):
        fail("the patch changed nothing")
    changed.write_text(text)

    # And-inverter graph from a start of zeros
    define = "-D UNMASKED " if arguments.unmasked else ""
    script = "\n".join([
        f"read_slang {define}{rtl / 'tl1_sync.sv'} {rtl / 'tl1_mbist.sv'} {changed} "
        f"{ROOT / 'tests/proofs/mbist_miter.sv'} --top mbist_miter",
        "hierarchy -check -top mbist_miter",
        "proc",
        "flatten",
        "opt_clean",
        "async2sync",
        "setundef -zero -init",
        "opt -fast -nodffe -nosdff",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "abc -g AND",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {out / 'miter.aig'}",
        "",
    ])
    (out / "miter.ys").write_text(script)
    run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "miter.ys")], out / "yosys.out", 600)
    if not (out / "miter.aig").is_file():
        fail("Yosys wrote no and-inverter graph")

    # Reachability
    text = run(["yosys-abc", "-c", f"read_aiger {out / 'miter.aig'}; print_stats; pdr -T {arguments.timeout}"],
               out / "abc.log", arguments.timeout + 60)
    stats = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+)\s+lat\s*=\s*(\d+)", text)
    if not stats or stats.group(2) != "1":
        fail(f"the graph's statistics are missing or it has other than one output; see {out / 'abc.log'}")
    size = f"{stats.group(1)} inputs, {stats.group(3)} registers"
    if re.search(r"Property proved", text):
        print(f"proof: PROVED: {patch.name} shows at no pin that the macros or the TAP read "
              f"({'every pin in every cycle' if arguments.unmasked else 'write data only with its enable'}; {size})")
        return 0
    asserted = re.search(r"was asserted in frame (\d+)", text)
    if asserted:
        fail(f"{patch.name} shows at the pins in frame {asserted.group(1)} after reset "
             f"({'every pin in every cycle' if arguments.unmasked else 'write data only with its enable'}; {size})",
             code=1)
    fail(f"no verdict from the reachability step; see {out / 'abc.log'}")


if __name__ == "__main__":
    sys.exit(main())
