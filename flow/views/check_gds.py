# -----------------------------------------------------------------------------
# check_gds.py    GDS read back against the final layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# The kit's two SRAM macros are abstracts without layout, which the flow's
# merge allows, so their cells are empty in the GDS.
EMPTY_ALLOWED = re.compile(r"^fake")

# Pin labels stand on datatype 2 of each metal layer.
LABEL_DATATYPE = 2


def read_def(path):
    """Die, pin names and the count of components of each master."""
    die = None
    pins = set()
    masters = Counter()
    section = None
    seen = set()
    dbu = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                dbu = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                seen.add(section)
                section = None
                if seen == {"PINS", "COMPONENTS"}:
                    break
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
    if die is None or dbu is None or not pins or not masters:
        sys.exit(f"check_gds: {path} gives no die, units, pins or components")
    return [value / dbu for value in die], pins, masters


def main():
    parser = argparse.ArgumentParser(description="Read the GDS view back against the final layout.")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    die, pins, masters = read_def(args.layout)
    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    notes = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tl1"]:
        print(f"VIEW CHECK gds: FAIL top cells {tops}, not tl1 alone")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(found - wanted) > 0.0005 for found, wanted in zip(outline, die)):
        faults.append(f"outline {outline} against the layout's die {die}")

    # Instances of each master
    placed = Counter(instance.cell.name for instance in top.each_inst())
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            faults.append(f"{placed.get(master, 0)} instances of {master} against the layout's {count}")

    # Empty cells
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name in masters:
            if EMPTY_ALLOWED.match(cell.name):
                notes.append(f"{cell.name} is empty ({masters[cell.name]} instances), the kit ships no layout for it")
            else:
                faults.append(f"cell {cell.name} is empty")

    # Pin labels
    labels = Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != LABEL_DATATYPE:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text_string] += 1
    missing = sorted(pins - set(labels))
    extra = sorted(set(labels) - pins)
    if missing:
        faults.append(f"{len(missing)} pins without a label, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} labels that name no pin, first {extra[0]}")

    print(f"VIEW CHECK gds: top tl1, {box.width():.3f} x {box.height():.3f} um, {sum(placed.values())} instances "
          f"of {len(placed)} cells, {sum(masters.values())} components of the layout placed, "
          f"{len(pins & set(labels))} of {len(pins)} pins labelled")
    for note in notes:
        print(f"VIEW CHECK gds: note {note}")
    for fault in faults:
        print(f"VIEW CHECK gds: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
