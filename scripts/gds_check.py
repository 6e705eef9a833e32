#!/usr/bin/env python3
# ============================================================================
# gds_check.py : merged GDS read back against the routed DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutError, read_def

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Reads a merged GDS back and compares its top cell with the routed DEF.")
    parser.add_argument("gds_file", help="merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the GDS was merged from")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    options = parser.parse_args()

    try:
        design = read_def(options.def_file)
    except LayoutError as error:
        print(f"gds_check: FAIL {error}")
        return 1
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", Path(options.def_file).read_text(errors="replace"), re.M)

    layout = kdb.Layout()
    try:
        layout.read(options.gds_file)
    except RuntimeError as error:
        print(f"gds_check: FAIL {options.gds_file} can't be read: {error}")
        return 1

    faults = []
    tops = layout.top_cells()
    if len(tops) != 1 or not name or tops[0].name != name[1]:
        print(f"gds_check: FAIL top cells {[cell.name for cell in tops]}, the DEF's design {name[1] if name else None}")
        return 1
    top = tops[0]

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(found - expected) > 0.001 for found, expected in zip(outline, design.die)):
        faults.append(f"outline {outline}, the DEF's die {design.die}")

    # ------------------------------------------------------------------------
    # Instances by master
    # ------------------------------------------------------------------------

    # Vias are cells of the GDS too, so only the DEF's masters are counted.
    expected = Counter(component.master for component in design.components)
    found = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    for master, count in sorted(expected.items()):
        if found.get(master, 0) != count:
            faults.append(f"{found.get(master, 0)} instances of {master}, the DEF has {count}")

    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name in expected)
    for cell in empty:
        if not (allowed and allowed.fullmatch(cell)):
            faults.append(f"cell {cell} has no layout")

    # ------------------------------------------------------------------------
    # Pin labels
    # ------------------------------------------------------------------------

    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(kdb.Shapes.STexts):
            labels.add(shape.text_string)
    pins = {pin.name for pin in design.pins}
    missing = sorted(pins - labels)
    if missing:
        faults.append(f"{len(missing)} pins without a label, {', '.join(missing[:5])}")

    for fault in faults[:20]:
        print(f"gds_check: {fault}")
    print(f"gds_check: {'FAIL' if faults else 'PASS'} {Path(options.gds_file).name} top cell {top.name}, "
          f"{box.width():g} x {box.height():g} um, {sum(expected.values())} instances of {len(expected)} masters, "
          f"{len(pins & labels)} of {len(pins)} pins labelled, empty cells {', '.join(empty) or 'none'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
