#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutError, read_def

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fill and decap are left out: they carry no logic.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    if not re.search(r"^\s*module\s", text, re.M):
        raise LayoutError(f"{path}: no module, so this is no Verilog netlist")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or netlist.")
    parser.add_argument("layout", help="placed or routed DEF, or a gate netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    options = parser.parse_args()

    try:
        if options.layout.endswith(".def"):
            masters = [component.master for component in read_def(options.layout, need_placement=False).components]
        else:
            masters = masters_of_netlist(options.layout)
    except LayoutError as error:
        print(f"slvt_share: FAIL {error}")
        return 1

    flavours = Counter()
    for master in masters:
        found = CELL.search(master)
        if found and not PHYSICAL.match(master):
            flavours[FLAVOURS[found[1]]] += 1
    total = sum(flavours.values())
    if not total:
        print(f"slvt_share: FAIL {options.layout} holds no ASAP7 standard cell")
        return 1

    share = 100.0 * flavours["SLVT"] / total
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:5} {flavours[name]:8d} {100.0 * flavours[name] / total:6.1f}%")
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"slvt_share: {verdict} {share:.1f}% of {total} standard cells are SLVT (limit {options.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
