#!/usr/bin/env python3
# ============================================================================
# handoff_readme.py : README of the hand-off folder
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Contents of each view, by file name pattern
CONTENTS = [
    ("rcmp.gds", "layout after the GDS merge"),
    ("rcmp.lef", "abstract of the routed block"),
    ("rcmp.v", "routed netlist without fill, tap and decap cells"),
    ("rcmp_physical.v", "routed netlist with every cell"),
    ("rcmp_*.spef", "parasitics of the routed block, for the corner"),
    ("rcmp_*.lib", "timing model of the block at the corner, functional mode"),
    ("rcmp_func_*.sdc", "functional mode constraints for the corner, every value a number"),
    ("rcmp_shift_*.sdc", "scan shift mode constraints for the corner, every value a number"),
    ("pin_order.rst", "pin order along each die edge"),
    ("bank_latency.rst", "write and read cycles and worst slack of each bank"),
    ("chains.txt", "scan chains, flop by flop, with their inversions"),
]

NOTES = """\
The SRAM macros (fakeram7_256x32, fakeram7_64x256 and fakeram7_64x28) have
typical-only timing models. Their arcs in every timing model and SDC carry
the constraints' 10% derate (early 0.90, late 1.10), so the figures of paths
through them are estimates. The kit's SRAM cells have no layout, so their
cells in rcmp.gds are empty and the real macro layouts must be merged at
the top.

The kit has one set of extraction rules, so the SPEF of every corner is
the same extraction.

The port budgets of the block's own constraints count from the mean clock
arrival at its registers. In the SDC files here every port delay counts
from the clock edge at the clock port instead, so it holds the block's
insertion delay at one corner: use each SDC with the Liberty and SPEF of
its own corner. Read back in a session without the sign-off command's SDC
procedures, each gives the slack of every port as the block's own
constraints do, within the 1 ps limit given below.

Each timing model was written in a session of its own, from the functional
constraints without set_driving_cell.
"""


def contents(name):
    text = next((text for pattern, text in CONTENTS if fnmatch.fnmatch(name, pattern)), "")
    corner = re.search(r"_(SS|TT|FF)\.", name)
    return text.replace("the corner", corner[1]) if corner else text


def main():
    parser = argparse.ArgumentParser(description="Writes the README of a hand-off folder.")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--commit", required=True, help="commit whose layout the views hold")
    parser.add_argument("--views", nargs="+", required=True, help="view files in the folder")
    parser.add_argument("--readback", nargs="+", required=True, help="files with the read-back results")
    parser.add_argument("--changes", help="text on what changed since the previous release")
    parser.add_argument("--made-by", default="make handoff", help="target that wrote the views")
    options = parser.parse_args()

    folder = Path(options.folder)
    lines = ["rcmp hand-off views", "===================", "",
             f"Written by {options.made_by} from the final routed database of the layout of commit {options.commit}.", ""]
    if options.changes:
        lines += ["Changes", "-------", "", Path(options.changes).read_text().strip(), ""]
    lines += [NOTES, "Files", "-----", ""]
    width = max(len(view) for view in options.views)
    for view in options.views:
        path = folder / view
        if not path.is_file():
            print(f"handoff_readme: {view} is missing")
            return 1
        lines.append(f"{view:<{width}}  {path.stat().st_size:>12,} bytes  {contents(view)}")

    lines += ["", "Read-back", "---------", "",
              "Every view was read back in a fresh session and compared with the routed database.", ""]
    for readback in options.readback:
        text = Path(readback).read_text().strip()
        if not text:
            print(f"handoff_readme: {readback} is empty")
            return 1
        lines += text.splitlines()
    (folder / "README.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
