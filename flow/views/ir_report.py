# -----------------------------------------------------------------------------
# ir_report.py    Static drop of each rail at 1.25 times peak power
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
SCALE = 1.25
LIMIT_PCT = 3.0
DROP = re.compile(r"^\s*([0-9.]+)\s*%.*?([0-9.]+)\s*mV")


ROW = re.compile(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(pass|FAIL)$")
LAYOUT = re.compile(r"^Layout\s+(\S+) \(sha256 ([0-9a-f]+)\)$")


def read_back(path, layout):
    """Read a written report back: its layout, both rails and the verdict."""
    lines = Path(path).read_text().splitlines()
    faults = []
    rails = {}
    judged = None
    for line in lines:
        match = ROW.match(line)
        if match:
            rails[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)] + [match.group(6)]
        match = LAYOUT.match(line)
        if match:
            judged = match.group(2)
    actual = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if judged is None or not actual.startswith(judged):
        faults.append(f"{path} names another layout than {layout}")
    for rail in RAILS:
        if rail not in rails:
            faults.append(f"no row for {rail}")
            continue
        peak_pct, peak_mv, scaled_pct, scaled_mv, verdict = rails[rail]
        if abs(scaled_pct - SCALE * peak_pct) > 0.002 or abs(scaled_mv - SCALE * peak_mv) > 0.2:
            faults.append(f"{rail} is not scaled by {SCALE}")
        if (verdict == "pass") != (scaled_pct <= LIMIT_PCT):
            faults.append(f"{rail} has the verdict {verdict} at {scaled_pct}%")
    verdict = lines[-1] if lines else ""
    expected = "IR PASS" if all(rail in rails and rails[rail][4] == "pass" for rail in RAILS) else "IR FAIL"
    if verdict != expected:
        faults.append(f"last line is {verdict!r}, {expected!r} expected")
    figures = ", ".join(f"{rail} {rails[rail][2]:.3f}%" for rail in RAILS if rail in rails)
    print(f"VIEW CHECK ir: {figures} at {SCALE} times peak power (limit {LIMIT_PCT}%), {verdict}")
    for fault in faults:
        print(f"VIEW CHECK ir: FAIL {fault}")
    return 1 if faults or verdict != "IR PASS" else 0


def main():
    parser = argparse.ArgumentParser(description="Scale the sign-off drop to 1.25 times peak power.")
    parser.add_argument("reports", nargs="*", help="sign-off report.json files, the first present is read")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the views are built from")
    parser.add_argument("-o", "--output")
    parser.add_argument("--check", help="read a written report back instead")
    args = parser.parse_args()
    if args.check:
        return read_back(args.check, args.layout)
    if not args.reports or not args.output:
        parser.error("give the sign-off reports and -o")

    found = [Path(name) for name in args.reports if Path(name).is_file()]
    if not found:
        sys.exit(f"ir_report: none of {' '.join(args.reports)} exists")
    report = found[0]
    contents = json.loads(report.read_text())
    check = contents.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"ir_report: {report} has no ir check")

    # A report of another layout says nothing of this one.
    judged = contents.get("inputs", {}).get(args.layout)
    actual = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
    if judged != actual:
        sys.exit(f"ir_report: {report} judged another {args.layout} (sha256 {judged}, now {actual})")

    # The sign-off command runs the drop at the simulated peak power. Static
    # drop is linear in the current, so it scales by the same factor.
    texts = {item["name"]: item.get("text", "") for item in check.get("items", [])}
    rows = []
    faults = []
    for rail in RAILS:
        match = DROP.match(texts.get(f"drop/{rail}", ""))
        if not match:
            faults.append(f"no drop figure for {rail} in {report}")
            continue
        drop_pct = float(match.group(1))
        drop_mv = float(match.group(2))
        scaled_pct = SCALE * drop_pct
        verdict = "pass" if scaled_pct <= LIMIT_PCT else "FAIL"
        if verdict != "pass":
            faults.append(f"{rail} drops {scaled_pct:.2f}% at {SCALE} times peak power")
        rows.append((rail, drop_pct, drop_mv, scaled_pct, SCALE * drop_mv, verdict))

    lines = [
        "Static IR drop of tl1 at 1.25 times peak power",
        "",
        f"Source        {report} (check ir: {check.get('status', 'unknown')})",
        f"Layout        {args.layout} (sha256 {actual[:16]})",
        f"Scale         {SCALE} times the simulated peak power",
        f"Limit         {LIMIT_PCT}% of the supply per rail",
        "",
        f"{'Rail':<6}{'Peak %':>10}{'Peak mV':>10}{'x1.25 %':>10}{'x1.25 mV':>10}  Verdict",
    ]
    for rail, drop_pct, drop_mv, scaled_pct, scaled_mv, verdict in rows:
        lines.append(f"{rail:<6}{drop_pct:>10.3f}{drop_mv:>10.1f}{scaled_pct:>10.3f}{scaled_mv:>10.1f}  {verdict}")
    for note in check.get("notes", []):
        lines.append(f"Note: {note}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("IR " + ("FAIL" if faults else "PASS"))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
