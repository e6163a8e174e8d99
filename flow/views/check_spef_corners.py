# -----------------------------------------------------------------------------
# check_spef_corners.py    Corner SPEF files hold one extraction
# -----------------------------------------------------------------------------

import argparse
import hashlib
import sys
from pathlib import Path


def body(path):
    """Digest of the file after its leading note lines, and the note."""
    digest = hashlib.sha256()
    note = []
    with open(path, "rb") as spef:
        for line in spef:
            if not line.startswith(b"//"):
                digest.update(line)
                break
            note.append(line.decode().rstrip())
        for chunk in iter(lambda: spef.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest(), note


def main():
    parser = argparse.ArgumentParser(description="Check that the corner SPEF files differ only in their notes.")
    parser.add_argument("spefs", nargs="+")
    args = parser.parse_args()

    faults = []
    digests = {}
    for name in args.spefs:
        if not Path(name).is_file():
            faults.append(f"{name} is missing")
            continue
        digest, note = body(name)
        if not any("one RC model" in line for line in note):
            faults.append(f"{name} has no note on the single RC model")
        digests[name] = digest
    if len(set(digests.values())) > 1:
        faults.append("the files hold different extractions, so the note in each is wrong")

    if digests and len(set(digests.values())) == 1:
        print(f"VIEW CHECK spef corners: {len(digests)} files, one extraction (sha256 {next(iter(digests.values()))[:16]}) "
              "below each file's note")
    else:
        print(f"VIEW CHECK spef corners: {len(digests)} files, {len(set(digests.values()))} extractions")
    for fault in faults:
        print(f"VIEW CHECK spef corners: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
