#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : power source points under the bump pads
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutError, read_def, supply_stripes


def die_from_config(path):
    text = Path(path).read_text()
    found = re.search(r"^\s*(?:export\s+)?DIE_AREA\s*[:?]?=\s*([\d. \t]+)$", text, re.M)
    if not found:
        raise ValueError(f"{path} sets no DIE_AREA")
    values = [float(word) for word in found[1].split()]
    if len(values) != 4:
        raise ValueError(f"{path}: DIE_AREA needs four numbers")
    return values[2] - values[0], values[3] - values[1]


def centres(length, pitch, pad, margin):
    # Centred on the die, every pad wholly inside it by the margin
    count = int((length - 2 * margin - pad) // pitch) + 1
    if count < 1:
        raise ValueError(f"{length} um holds no {pad} um pad at a {pitch} um pitch")
    first = (length - pitch * (count - 1)) / 2
    return [first + pitch * index for index in range(count)]


def spread(count, span):
    if count == 1:
        return [0.0]
    return [-span / 2 + span * index / (count - 1) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Print power.sources for signoff/rcmp.toml.")
    parser.add_argument("--def", dest="layout", help="DEF with the supply grid: bump columns follow its M9 straps")
    parser.add_argument("--config", help="flow settings that give DIE_AREA")
    parser.add_argument("--width", type=float, help="die width in um")
    parser.add_argument("--height", type=float, help="die height in um")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch on one rail")
    parser.add_argument("--pad", type=float, default=16.0, help="bump landing pad edge")
    parser.add_argument("--margin", type=float, default=4.0, help="least distance from a pad to the die edge")
    parser.add_argument("--first-column", type=float, default=20.0, help="x of the first VDD bump column, as the grid script has it")
    parser.add_argument("--strap-width", type=float, default=1.8, help="width of each M9 strap under a bump column")
    parser.add_argument("--straps", type=int, default=4, help="M9 straps under each bump column, without --def")
    parser.add_argument("--strap-pitch", type=float, default=4.0, help="pitch of the straps under a bump column, without --def")
    parser.add_argument("--along", type=int, default=3, help="source points along the strap")
    parser.add_argument("--span", type=float, default=12.0, help="distance from the first to the last point along the strap")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    options = parser.parse_args()

    try:
        if options.layout:
            die = read_def(options.layout, need_placement=False).die
            width, height = die[2] - die[0], die[3] - die[1]
        elif options.config:
            width, height = die_from_config(options.config)
        elif options.width and options.height:
            width, height = options.width, options.height
        else:
            raise ValueError("give --def, --config, or --width and --height")

        # (x, net, strap centres) of each bump column. Columns alternate
        # between the rails every half pitch, so each rail has a bump every
        # pitch along both axes. The straps under one pad are narrower than
        # the deck's 2 um limit on M9 and stand side by side.
        columns = []
        if options.layout:
            stripes = supply_stripes(options.layout, options.layer)
            for net in options.nets:
                upright = sorted({round((x1 + x2) / 2, 3) for x1, y1, x2, y2 in stripes.get(net, []) if y2 - y1 > height / 2})
                groups = []
                for x in upright:
                    if groups and x - groups[-1][0] < options.pad:
                        groups[-1].append(x)
                    else:
                        groups.append([x])
                columns += [(round(sum(group) / len(group), 3), net, group) for group in groups]
            columns.sort()
        else:
            x = options.first_column
            while x <= width:
                straps = [x + options.strap_pitch * (index - (options.straps - 1) / 2) for index in range(options.straps)]
                columns.append((x, options.nets[len(columns) % 2], straps))
                x += options.pitch / 2
        columns = [column for column in columns if options.margin <= column[0] - options.pad / 2 and column[0] + options.pad / 2 <= width - options.margin]
        rows = centres(height, options.pitch, options.pad, options.margin)
        if {net for _, net, _ in columns} != set(options.nets):
            raise ValueError(f"no bump column for {' or '.join(set(options.nets) - {net for _, net, _ in columns})}")
        if any(abs(strap - column) > options.pad / 2 for column, _, straps in columns for strap in straps) or options.span > options.pad:
            raise ValueError("the points must stay on the straps and under the pad")
    except (OSError, ValueError, LayoutError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1

    along = spread(options.along, options.span)
    source = f"--def {options.layout}" if options.layout else f"--width {width:g} --height {height:g} --first-column {options.first_column:g}"
    print(f"# scripts/bump_sources.py {source}: {len(columns)} bump columns, {len(rows)} rows")
    for net in options.nets:
        print(f"sources.{net} = [")
        for _, _, straps in [column for column in columns if column[1] == net]:
            for row in rows:
                points = [f'["{options.layer}", {x:.3f}, {row + dy:.3f}]' for x in straps for dy in along]
                print("  " + ", ".join(points) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
