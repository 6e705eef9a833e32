#!/usr/bin/env python3
# ============================================================================
# region_util.py : utilization of the floorplan regions
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutError, placed_box, platform_lefs, read_def, read_lefs

BANK = re.compile(r"^u_store\.g_half\[\d+\]\.g_bank\[\d+\]\.u_bank\.u_sram\.u_macro$")


def span(text):
    low, _, high = text.partition(":")
    return float(low), float(high) if high else None


def covered(low, high, intervals):
    """Length of [low, high] that the intervals cover."""
    total, reach = 0.0, low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of the west strip, the bank field and the east region.")
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 platform's, technology first)")
    parser.add_argument("--west", type=span, help="x range in um (default: die edge to the bank rows)")
    parser.add_argument("--field", type=span, help="bank rows and spine (default: the bank rows' x range)")
    parser.add_argument("--east", type=span, help="east region (default: the bank rows to the east edge)")
    parser.add_argument("--limit", type=float, default=60.0, help="highest utilization of the west and east regions, in percent")
    options = parser.parse_args()

    try:
        design = read_def(options.layout)
        masters, sites = read_lefs(options.lef or platform_lefs())
        unknown = sorted({component.master for component in design.components} - masters.keys())
        if unknown:
            raise LayoutError(f"no LEF has {', '.join(unknown[:5])}")
        if not design.rows:
            raise LayoutError(f"{options.layout} has no rows")
    except LayoutError as error:
        print(f"region_util: FAIL {error}")
        return 1

    # Default regions follow the bank rows.
    banks = [placed_box(component, masters[component.master]) for component in design.components
             if BANK.match(component.name.replace("/", ".")) and component.status]
    if not banks and not (options.west and options.field and options.east):
        print(f"region_util: FAIL {options.layout} has no placed bank macro to find the regions by")
        return 1
    field_west = min(box[0] for box in banks) if banks else None
    field_east = max(box[2] for box in banks) if banks else None
    east_edge = design.die[2]
    regions = {"west": options.west or (design.die[0], field_west),
               "field": options.field or (field_west, field_east),
               "east": options.east or (field_east, None)}
    regions = {name: (low, east_edge if high is None else high) for name, (low, high) in regions.items()}

    # Row pieces, less macros and hard placement blockages, are the room for cells.
    rows = []
    for site, x, y, _, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            print(f"region_util: FAIL no LEF has site {site}")
            return 1
        width, height = sites[site]
        if count_y == 1:
            rows.append((x, y, x + (count_x - 1) * (step_x or width) + width, y + height))
        else:
            rows += [(x, y + line * step_y, x + width, y + line * step_y + height) for line in range(count_y)]

    blocked = [placed_box(component, masters[component.master]) for component in design.components
               if component.status and masters[component.master].is_block]
    blocked += [box[:4] for box in design.blockages if not box[4]]

    room = dict.fromkeys(regions, 0.0)
    for left, bottom, right, top in rows:
        height = top - bottom
        hits = [(box[0], box[2]) for box in blocked if box[1] < top and box[3] > bottom]
        for name, (low, high) in regions.items():
            start, end = max(left, low), min(right, high)
            if end > start:
                room[name] += height * (end - start - covered(start, end, hits))

    cells = dict.fromkeys(regions, 0.0)
    counts = dict.fromkeys(regions, 0)
    for component in design.components:
        master = masters[component.master]
        if master.is_block or master.is_filler or not component.status:
            continue
        x1, y1, x2, y2 = placed_box(component, master)
        for name, (low, high) in regions.items():
            start, end = max(x1, low), min(x2, high)
            if end > start:
                cells[name] += (end - start) * (y2 - y1)
                counts[name] += 1

    failed = False
    print(f"{'region':8} {'x from':>8} {'x to':>8} {'cells':>8} {'cell um2':>10} {'room um2':>10} {'util':>7}")
    for name, (low, high) in regions.items():
        if room[name] <= 0:
            print(f"region_util: FAIL region {name} ({low:g} to {high:g} um) has no room for cells")
            return 1
        share = 100.0 * cells[name] / room[name]
        bound = options.limit if name in ("west", "east") else None
        over = bound is not None and share > bound
        failed |= over
        print(f"{name:8} {low:8.1f} {high:8.1f} {counts[name]:8d} {cells[name]:10.1f} {room[name]:10.1f} {share:6.1f}%" + ("  over the limit" if over else ""))
    verdict = "FAIL" if failed else "PASS"
    print(f"region_util: {verdict} west and east regions at most {options.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
