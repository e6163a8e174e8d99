# -----------------------------------------------------------------------------
# readme.py    README of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# View files, in the order of the hand-off list, with what each holds
CONTENTS = [
    ("tl1.gds", "Merged layout. The kit's SRAM macros are empty cells, since the kit ships no layout for them"),
    ("tl1.lef", "Abstract: outline, pins, supply straps, M1 to M9 blocked over the outline"),
    ("tl1_slow.lib", "Timing model at SS, functional mode, written without the port driving cell"),
    ("tl1_typ.lib", "Timing model at TT, likewise"),
    ("tl1_fast.lib", "Timing model at FF, likewise"),
    ("tl1.v", "Final netlist with the scan chains stitched"),
    ("tl1_slow.spef", "Parasitics for SS"),
    ("tl1_typ.spef", "Parasitics for TT"),
    ("tl1_fast.spef", "Parasitics for FF"),
    ("tl1_func.sdc", "Constraints of the functional mode"),
    ("tl1_shift.sdc", "Constraints of the scan shift mode"),
    ("tl1_mbist.sdc", "Constraints of the memory BIST mode"),
    ("pin_order.csv", "Pin order, as committed in doc/"),
    ("bump_map.txt", "Bump map, as committed in doc/"),
    ("tl1_ir.txt", "Static IR drop per rail at 1.25 times peak power"),
    ("model_arcs_slow.txt", "Timing model at SS against the block's flat timing"),
    ("model_arcs_typ.txt", "Timing model at TT against the block's flat timing"),
    ("model_arcs_fast.txt", "Timing model at FF against the block's flat timing"),
]

NOTES = [
    "The SPEF files are OpenROAD's extraction of the final layout with the platform's",
    "rules and cut resistances. The read-back checks that they equal the sign-off run's",
    "extraction of the same layout. The kit's extraction rules hold one RC model, so the",
    "three files hold the same extraction, and each begins with a comment that says so.",
    "",
    "The SDC files were written by OpenROAD after each mode's constraints were read on",
    "the final netlist with every corner and its parasitics loaded. They source nothing.",
    "Each port budget counts from the register clock pin that it names, the one nearest",
    "the mean clock arrival at every corner.",
    "",
    "The timing models cover the functional mode. Their setup and hold arcs carry the",
    "constraints' on-chip variation derates, and their delay and clock tree arcs carry",
    "none, so that the chip's own derates apply to them as to any cell. Each output's",
    "own wire stands as the pin's capacitance, and the clock to output arcs count it in",
    "their load, so the chip adds it to the output's net.",
    "",
    "The router's timer writes the models, and it reads the output slew of a weak gate",
    "on a resistive net differently from the sign-off timer, so some arcs came out easier",
    "than the block. Each such arc carries a margin, the difference measured at its corner",
    "rounded up to the next 0.1 ps step above it, from flow/views/model_margins.csv",
    "(Adamant-TL1 Integration Notes, section 8.1). The comparison judges the models",
    "with their margins.",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the README of the hand-off views.")
    parser.add_argument("views")
    parser.add_argument("--logs", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if commit.returncode != 0 or dirty.returncode != 0:
        sys.exit("readme: git cannot name the checkout")
    source = commit.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")

    lines = [
        "Hand-off views of tl1",
        "",
        f"Written by make views from the checkout at {source}, by flow/views/readme.py.",
        "",
        f"{'File':<22}{'Bytes':>12}  {'sha256':<16}  Content",
    ]
    missing = []
    for name, content in CONTENTS:
        path = views / name
        if not path.is_file():
            missing.append(name)
            lines.append(f"{name:<22}{'missing':>12}  {'':<16}  {content}")
            continue
        lines.append(f"{name:<22}{path.stat().st_size:>12}  {sha256(path)[:16]}  {content}")
    lines += ["", "Notes", ""] + NOTES + ["", "Read-back", ""]
    for log in sorted(Path(args.logs).glob("check_*.log")):
        for line in log.read_text().splitlines():
            if line.startswith("VIEW CHECK") or line.startswith("MODEL "):
                lines.append(line)
    Path(args.output).write_text("\n".join(lines) + "\n")
    for name in missing:
        print(f"VIEW CHECK readme: FAIL {name} is missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
