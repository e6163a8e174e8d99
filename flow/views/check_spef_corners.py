# -----------------------------------------------------------------------------
# check_spef_corners.py    Corner SPEF files hold the sign-off extraction
# -----------------------------------------------------------------------------

import argparse
import hashlib
import sys
from pathlib import Path


def body(path, totals=False):
    """Digest of the file after its leading note lines and without its date
    line, the note, and on request the total capacitance (pF) and resistance
    (ohm) of its nets."""
    digest = hashlib.sha256()
    note = []
    capacitance = resistance = 0.0
    scale = None
    section = None
    in_note = True
    with open(path, "rb") as spef:
        for line in spef:
            if in_note and line.startswith(b"//"):
                note.append(line.decode().rstrip())
                continue
            in_note = False
            if line.startswith(b"*DATE"):
                continue
            digest.update(line)
            if not totals:
                continue
            if line.startswith(b"*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {b"PF": 1.0, b"FF": 1e-3}[unit.upper()]
            elif line.startswith(b"*D_NET"):
                capacitance += float(line.split()[2])
            elif line.startswith(b"*RES"):
                section = "res"
            elif line.startswith(b"*"):
                section = None
            elif section == "res" and line[:1].isdigit():
                resistance += float(line.split()[3])
    if totals and scale is None:
        raise ValueError(f"{path} has no *C_UNIT line")
    return digest.hexdigest(), note, (capacitance * (scale or 0.0), resistance)


def main():
    parser = argparse.ArgumentParser(description="Check that the corner SPEF files differ only in their notes "
                                                 "and hold the sign-off run's extraction.")
    parser.add_argument("spefs", nargs="+")
    parser.add_argument("--reference", action="append", default=[], required=True,
                        help="the sign-off run's extraction of the same layout")
    args = parser.parse_args()

    faults = []
    digests = {}
    totals = None
    for name in args.spefs:
        if not Path(name).is_file():
            faults.append(f"{name} is missing")
            continue
        digest, note, found = body(name, totals=totals is None)
        if totals is None:
            totals = found
        if not any("one RC model" in line for line in note):
            faults.append(f"{name} has no note on the single RC model")
        digests[name] = digest
    if len(set(digests.values())) > 1:
        faults.append("the files hold different extractions, so the note in each is wrong")

    references = {}
    for name in args.reference:
        if not Path(name).is_file():
            faults.append(f"sign-off extraction {name} is missing")
            continue
        references[name] = body(name, totals=True)
    for name, (digest, _, found) in references.items():
        if digest not in digests.values():
            faults.append(f"the files differ from the sign-off extraction {name}: {found[0]:.3f} pF and "
                          f"{found[1] / 1e6:.4f} Mohm there, {totals[0]:.3f} pF and {totals[1] / 1e6:.4f} Mohm here"
                          if totals else f"the files differ from the sign-off extraction {name}")

    if digests and len(set(digests.values())) == 1:
        print(f"VIEW CHECK spef corners: {len(digests)} files, one extraction (sha256 {next(iter(digests.values()))[:16]}) "
              f"below each file's note, {totals[0]:.3f} pF and {totals[1] / 1e6:.4f} Mohm in all")
    else:
        print(f"VIEW CHECK spef corners: {len(digests)} files, {len(set(digests.values()))} extractions")
    same = [name for name, (digest, _, _) in references.items() if digest in digests.values()]
    if same:
        print(f"VIEW CHECK spef corners: equal to the sign-off extraction in {', '.join(same)}, apart from its date")
    for fault in faults:
        print(f"VIEW CHECK spef corners: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
