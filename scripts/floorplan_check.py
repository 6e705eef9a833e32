#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : placed design against the floorplan targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutError, placed_box, platform_lefs, read_def, read_lefs, read_settings, transform

BANK = re.compile(r"^u_store\.g_half\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$")
LINE_BUFFER = re.compile(r"^u_repacker\.g_line_buffer\[(\d+)\]\.u_sram\.u_macro$")
EXTENT_LOG = re.compile(r"^u_extent_log\.u_(offset|info)_sram\.u_macro$")
SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
TOLERANCE = 0.5


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found[1]) if found else None


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(component, master):
    """E or W: the edge of the placed macro that its signal pins lie on."""
    points = [transform(component, master, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
              for use, rects in master.pins.values() if use == "SIGNAL" for rect in rects]
    box = placed_box(component, master)
    middle = sum(point[0] for point in points) / len(points)
    return "E" if middle > (box[0] + box[2]) / 2 else "W"


def room_left(box, rows, blockages):
    """Row area inside the box that no hard placement blockage covers."""
    total = 0.0
    for row in rows:
        left, right = max(box[0], row[0]), min(box[2], row[2])
        bottom, top = max(box[1], row[1]), min(box[3], row[3])
        if right <= left or top <= bottom:
            continue
        cuts = sorted((max(left, block[0]), min(right, block[2])) for block in blockages if block[1] < top and block[3] > bottom)
        free, reach = right - left, left
        for start, end in cuts:
            start = max(start, reach)
            if end > start:
                free -= end - start
                reach = end
        total += free * (top - bottom)
    return total


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan targets.")
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 platform's, technology first)")
    parser.add_argument("--lanes", type=int, default=16, help="banks in each half")
    parser.add_argument("--aspect", type=float, default=2.0, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.1, help="relative")
    parser.add_argument("--utilization", type=float, default=58.0, help="planned utilization in percent")
    parser.add_argument("--utilization-margin", type=float, default=8.0, help="allowed distance from the plan, in points")
    parser.add_argument("--west", type=float, help="east edge of the west strip (default: the flow's RCMP_WEST_STRIP)")
    parser.add_argument("--east", type=float, help="west edge of the east region (default: the west strip and the bank pairs)")
    parser.add_argument("--row-band", type=float, default=45.0, help="height from the core edge that holds a bank row")
    parser.add_argument("--channel", type=float, default=10.0, help="widest pin channel between the banks of a pair")
    options = parser.parse_args()

    try:
        settings = read_settings(options.config)
        design = read_def(options.layout)
        masters, sites = read_lefs(options.lef or platform_lefs())
        unknown = sorted({component.master for component in design.components} - masters.keys())
        if unknown:
            raise LayoutError(f"no LEF has {', '.join(unknown[:5])}")
        if not design.rows:
            raise LayoutError(f"{options.layout} has no rows")
        missing_sites = sorted({row[0] for row in design.rows} - sites.keys())
        if missing_sites:
            raise LayoutError(f"no LEF has site {', '.join(missing_sites)}")
    except LayoutError as error:
        print(f"floorplan_check: FAIL {error}")
        return 1

    # Bank field from the flow's settings: mirrored pairs with a 6 um channel
    try:
        if options.west is None:
            options.west = float(settings["RCMP_WEST_STRIP"])
        if options.east is None:
            bank = masters["fakeram7_256x32"]
            options.east = options.west + options.lanes // 2 * (2 * bank.width + 6.0)
    except (KeyError, ValueError) as error:
        print(f"floorplan_check: FAIL no west strip or bank master to place the regions by ({error})")
        return 1

    report = Report()
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]

    rows = []
    for site, x, y, _, count_x, count_y, step_x, step_y in design.rows:
        site_width, site_height = sites[site]
        if count_y == 1:
            rows.append((x, y, x + (count_x - 1) * (step_x or site_width) + site_width, y + site_height))
        else:
            rows += [(x, y + line * step_y, x + site_width, y + line * step_y + site_height) for line in range(count_y)]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    hard_blockages = [box[:4] for box in design.blockages if not box[4]]

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    aspect = width / height
    report.item("outline/aspect", abs(aspect / options.aspect - 1) <= options.aspect_tolerance,
                f"{width:g} x {height:g} um, {aspect:.2f}:1 (plan {options.aspect:g}:1 within {100 * options.aspect_tolerance:g}%)")

    stated = settings.get("DIE_AREA", "").split()
    if stated:
        values = [float(word) for word in stated]
        same = all(abs(a - b) <= TOLERANCE for a, b in zip(values, die)) and len(values) == 4
        report.item("outline/settings", same, f"DIE_AREA {' '.join(stated)} against the DEF's {' '.join(f'{v:g}' for v in die)}")
    else:
        report.item("outline/settings", False, "the flow sets no DIE_AREA, so the outline is not fixed")
    if "CORE_UTILIZATION" in settings:
        value = float(settings["CORE_UTILIZATION"])
        report.item("utilization/settings", abs(value - options.utilization) <= TOLERANCE,
                    f"CORE_UTILIZATION {value:g} (plan {options.utilization:g})")

    used = 0.0
    for component in design.components:
        master = masters[component.master]
        if component.status and not master.is_filler:
            used += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    report.item("utilization/placed", abs(utilization - options.utilization) <= options.utilization_margin,
                f"{utilization:.1f}% of the core (plan {options.utilization:g} +/- {options.utilization_margin:g})")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    banks, line_buffers, logs, others = {}, {}, [], []
    for component in design.components:
        if not masters[component.master].is_block:
            continue
        name = component.name.replace("/", ".")
        if found := BANK.match(name):
            banks[int(found[1]), int(found[2])] = component
        elif found := LINE_BUFFER.match(name):
            line_buffers[int(found[1])] = component
        elif EXTENT_LOG.match(name):
            logs.append(component)
        else:
            others.append(component.name)

    expected = {(half, bank) for half in range(2) for bank in range(options.lanes)}
    report.item("macros/banks", banks.keys() == expected, f"{len(banks)} of {len(expected)} banks found" + (
        f", missing {sorted(expected - banks.keys())[:4]}" if expected - banks.keys() else ""))
    report.item("macros/line_buffers", sorted(line_buffers) == [0, 1, 2, 3], f"{len(line_buffers)} of 4 line buffers found")
    report.item("macros/extent_log", len(logs) == 2, f"{len(logs)} of 2 extent-log macros found")
    report.item("macros/unplanned", not others, ", ".join(others[:4]) or "none")
    macros = [component for component in design.components if masters[component.master].is_block]
    unplaced = [component.name for component in macros if not component.status]
    report.item("macros/placed", not unplaced, ", ".join(unplaced[:4]) or f"all {len(macros)} placed")
    if unplaced or not banks.keys() == expected:
        print(f"floorplan_check: FAIL {report.failed} checks")
        return 1

    def box(component):
        return placed_box(component, masters[component.master])

    def side(component):
        return pin_side(component, masters[component.master])

    # Bank rows: half 0 north, half 1 south, bank b of both halves in one column
    faults = []
    for (half, bank), component in sorted(banks.items()):
        x1, y1, x2, y2 = box(component)
        if x1 < options.west - TOLERANCE or x2 > options.east + TOLERANCE:
            faults.append(f"{half}/{bank} at x {x1:g} to {x2:g}")
        if half == 0 and (y2 > core[3] + TOLERANCE or y1 < core[3] - options.row_band):
            faults.append(f"{half}/{bank} at y {y1:g} to {y2:g}, not in the north row")
        if half == 1 and (y1 < core[1] - TOLERANCE or y2 > core[1] + options.row_band):
            faults.append(f"{half}/{bank} at y {y1:g} to {y2:g}, not in the south row")
    for bank in range(options.lanes):
        north, south = box(banks[0, bank]), box(banks[1, bank])
        if abs(north[0] - south[0]) > TOLERANCE or side(banks[0, bank]) != side(banks[1, bank]):
            faults.append(f"bank {bank} of half 0 not over bank {bank} of half 1")
        if bank and box(banks[0, bank - 1])[0] >= north[0]:
            faults.append(f"bank {bank} not east of bank {bank - 1}")
    report.item("macros/bank_rows", not faults, "; ".join(faults[:4]) or "both rows in their regions, one column a bank")

    # Mirrored pairs share one pin channel, kept free of cells
    faults, channels = [], []
    for half in range(2):
        for first in range(0, options.lanes - 1, 2):
            west, east = banks[half, first], banks[half, first + 1]
            west_box, east_box = box(west), box(east)
            gap = east_box[0] - west_box[2]
            if side(west) != "E" or side(east) != "W":
                faults.append(f"pair {half}/{first}-{first + 1} has pins on {side(west)} and {side(east)}, not facing")
            elif not 0 < gap <= options.channel:
                faults.append(f"pair {half}/{first}-{first + 1} channel {gap:.2f} um")
            else:
                channels.append((west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3])))
    report.item("macros/pairs", not faults, "; ".join(faults[:4]) or f"{len(channels)} mirrored pairs face a pin channel")

    faults = []
    cells = [box(component) for component in design.components if component.status and not masters[component.master].is_block]
    for channel in channels:
        free = room_left(channel, rows, hard_blockages)
        inside = [cell for cell in cells if overlap(cell, channel)]
        if free > 0.01 * (channel[2] - channel[0]) * (channel[3] - channel[1]) or inside:
            faults.append(f"channel at x {channel[0]:g} has {free:.1f} um2 of open rows and {len(inside)} cells")
    report.item("keepouts/channels", bool(channels) and not faults, "; ".join(faults[:4]) or "every pin channel is blocked or has no rows")

    # Spine and west strip stay free of macros
    north_bottom = min(box(banks[0, bank])[1] for bank in range(options.lanes))
    south_top = max(box(banks[1, bank])[3] for bank in range(options.lanes))
    spine = (options.west, south_top, options.east, north_bottom)
    strays = [component.name for component in macros if overlap(box(component), spine) or box(component)[0] < options.west - TOLERANCE]
    report.item("macros/spine", not strays, ", ".join(strays[:4]) or f"spine {south_top:g} to {north_bottom:g} um high holds no macro")

    # East region: line buffers in a 2 x 2 block facing a shared channel, and the extent log
    east_macros = list(line_buffers.values()) + logs
    outside = [component.name for component in east_macros if box(component)[0] < options.east - TOLERANCE]
    report.item("macros/east", not outside, ", ".join(outside[:4]) or "line buffers and extent log in the east region")
    boxes = [box(component) for component in line_buffers.values()]
    columns = sorted({round(item[0], 1) for item in boxes})
    levels = sorted({round(item[1], 1) for item in boxes})
    facing = all(side(component) == ("E" if round(box(component)[0], 1) == columns[0] else "W") for component in line_buffers.values())
    report.item("macros/line_buffer_block", len(columns) == 2 and len(levels) == 2 and facing,
                f"{len(columns)} columns, {len(levels)} rows, pins " + ("facing the shared channel" if facing else "not facing one channel"))

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    def edge(pin):
        distances = {"W": pin.x - die[0], "E": die[2] - pin.x, "S": pin.y - die[1], "N": die[3] - pin.y}
        return min(distances, key=distances.get)

    rules = [
        (re.compile(r"^ingest_"), "W", None),
        (re.compile(r"^(egress|desc)_"), "E", None),
        (re.compile(r"^ring_"), "N", (options.east, die[2])),
        (re.compile(r"^(clk|rst_n|scan_)"), "S", (die[0] + width / 4, die[0] + 3 * width / 4)),
    ]
    faults, counted = [], 0
    signals = [pin for pin in design.pins if pin.use not in ("POWER", "GROUND")]
    for pin in signals:
        if pin.x is None:
            faults.append(f"{pin.name} is not placed")
            continue
        rule = next((rule for rule in rules if rule[0].match(pin.name)), None)
        if rule is None:
            faults.append(f"{pin.name} belongs to no planned edge")
            continue
        counted += 1
        position = pin.x if rule[1] in ("N", "S") else pin.y
        if edge(pin) != rule[1]:
            faults.append(f"{pin.name} on edge {edge(pin)}, not {rule[1]}")
        elif rule[2] and not rule[2][0] - TOLERANCE <= position <= rule[2][1] + TOLERANCE:
            faults.append(f"{pin.name} at {position:g} um along edge {rule[1]}, outside {rule[2][0]:g} to {rule[2][1]:g}")
    report.item("pins/sides", bool(signals) and not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
                if faults else f"{counted} pins on their planned edges")

    ready = [pin for pin in signals if pin.name == "egress_ready" and pin.y is not None]
    data = [pin.y for pin in signals if pin.name.startswith("egress_data") and pin.y is not None]
    middle = bool(ready and data) and min(data) < ready[0].y < max(data)
    report.item("pins/egress_ready", middle, "egress_ready among the egress data pins" if middle else "egress_ready outside the egress data pins")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    low, high = (layer_number(settings.get(key)) for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"))
    report.item("layers/settings", low is not None and high is not None and 1 <= low <= high <= 7,
                f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (signals on M1 to M7)")
    pin_layers = {layer for pin in signals for layer in pin.layers}
    wrong = sorted((pin_layers | design.signal_layers) - SIGNAL_LAYERS)
    report.item("layers/signals", not wrong, f"signal pins and wires on {', '.join(wrong)}" if wrong else
                f"signal pins and wires on {', '.join(sorted(pin_layers | design.signal_layers)) or 'no layer yet'}")
    report.item("layers/supply", {"M8", "M9"} <= design.supply_layers,
                f"supply wires on {', '.join(sorted(design.supply_layers, key=lambda name: (len(name), name))) or 'no layer'} (M8 and M9 needed)")

    print(f"floorplan_check: {'FAIL' if report.failed else 'PASS'} {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
