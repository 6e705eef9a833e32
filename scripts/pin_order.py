#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order tables along the die edges
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import LayoutError, unescape

EDGES = ("west", "east", "north", "south")

# Planned edge of every port
EDGE_RULES = [
    (re.compile(r"^ingest_"), "west"),
    (re.compile(r"^(egress|desc)_"), "east"),
    (re.compile(r"^ring_"), "north"),
    (re.compile(r"^(clk|rst_n|scan_)"), "south"),
]

# Ports that lie between two others along their edge, as in the
# integration notes: (ports, the port below or west, the port above or east)
BETWEEN_RULES = [
    (re.compile(r"^ingest_(valid|ready|line|tag)"), "ingest_data[255]", "ingest_data[256]"),
    (re.compile(r"^egress_(valid|ready|last)$"), "egress_data[255]", "egress_data[256]"),
    (re.compile(r"^desc_"), None, "egress_data[0]"),
    (re.compile(r"^desc_valid$"), None, "desc_data[0]"),
]

# Rectangle corners under a DEF orientation, as OpenDB turns them
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+)"
PIN_START = re.compile(r"^\s*-\s+(\S+)")
PIN_LAYER = re.compile(rf"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)")
PIN_PLACED = re.compile(rf"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+(\w+)")
PIN_USE = re.compile(r"\+\s*USE\s+(\w+)")
PIN_DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_pins(path):
    """Die box, DEF units a micron and [(name, direction, layer, box)] of the signal pins."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(rf"^\s*DIEAREA\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise LayoutError(f"{path}: no UNITS, rectangular DIEAREA or PINS section")

    statements = [statement for statement in section[2].split(";") if statement.strip()]
    if len(statements) != int(section[1]):
        raise LayoutError(f"{path}: PINS declares {section[1]} pins and holds {len(statements)}")

    pins = []
    for statement in statements:
        name = PIN_START.match(statement)
        if not name:
            raise LayoutError(f"{path}: unreadable pin statement {statement.split()[:4]}")
        name = unescape(name[1])
        use = PIN_USE.search(statement)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = PIN_DIRECTION.search(statement)
        layers = PIN_LAYER.findall(statement)
        placed = PIN_PLACED.findall(statement)
        if len(layers) != 1 or len(placed) != 1 or placed[0][2] not in TURNS:
            raise LayoutError(f"{path}: pin {name} has {len(layers)} shapes and {len(placed)} placements, not one of each")
        layer, *corners = layers[0]
        x, y, orientation = int(placed[0][0]), int(placed[0][1]), placed[0][2]
        x1, y1, x2, y2 = (int(value) for value in corners)
        points = [TURNS[orientation](*corner) for corner in ((x1, y1), (x2, y2))]
        box = (x + min(point[0] for point in points), y + min(point[1] for point in points),
               x + max(point[0] for point in points), y + max(point[1] for point in points))
        pins.append((name, direction[1] if direction else "", layer, box))
    return tuple(int(value) for value in die.groups()), int(units[1]), pins


def edge_of(box, die):
    """The one die edge that a pin's shape touches, or None."""
    touched = [edge for edge, touches in zip(EDGES, (box[0] == die[0], box[2] == die[2], box[3] == die[3], box[1] == die[1])) if touches]
    return touched[0] if len(touched) == 1 else None


# Ports of each edge, as the floorplan places them
EDGE_CONTENTS = {
    "west": "the ingest port",
    "east": "the egress and descriptor ports",
    "north": "the register ring with its clock and reset",
    "south": "the main clock, its reset and the scan ports",
}

HEADINGS = ("Order", "Pin", "Bit", "Direction", "Layer", "Position (um)")


def rst_table(rows):
    widths = [max(len(text) for text in column) for column in zip(HEADINGS, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def document(options, die, units, tables):
    """The pin order as a reStructuredText page, one table an edge."""
    title = "rcmp pin order"
    lines = ["..", "   " + "=" * 74, "   pin_order.rst : pin order of rcmp along the die edges", "   " + "=" * 74, "",
             "=" * len(title), title, "=" * len(title), "",
             f"This page is generated by scripts/pin_order.py from the routed DEF of the layout of "
             f"commit {options.layout_commit} ({Path(options.def_file).name}), and is written again by "
             f"``make handoff-tables``.", "",
             f"The die measures {die[2] / units:g} um by {die[3] / units:g} um. Positions are pin centres, "
             f"counted from the south end of the west and east edges and from the west end of the north "
             f"and south edges. A bus pin gives its bit in the Bit column.", ""]
    for number, edge in enumerate(EDGES, 1):
        heading = f"{number}. {edge.capitalize()} edge"
        rows = tables[edge]
        lines += [heading, "=" * len(heading), "",
                  f"The {edge} edge carries {EDGE_CONTENTS[edge]}, {len(rows)} pins in the order of the following table.", ""]
        lines += rst_table(rows) if rows else ["No pin lies on this edge."]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the order of the ports along each die edge and checks their edges.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText page to write")
    parser.add_argument("--layout-commit", required=True, help="commit whose layout the DEF holds")
    options = parser.parse_args()

    try:
        die, units, pins = read_pins(options.def_file)
    except LayoutError as error:
        print(f"pin_order: FAIL {error}")
        return 1
    if not pins:
        print(f"pin_order: FAIL {options.def_file} has no signal pin")
        return 1

    faults = []
    rows = []
    for name, direction, layer, box in pins:
        edge = edge_of(box, die)
        if edge is None:
            faults.append(f"{name} touches no single die edge")
            continue
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        rows.append((EDGES.index(edge), along / units, name, edge, direction, layer))
    rows.sort()
    position = {row[2]: (row[3], row[1]) for row in rows}

    # ------------------------------------------------------------------------
    # Planned edges
    # ------------------------------------------------------------------------

    for name, (edge, _) in position.items():
        planned = next((rule_edge for pattern, rule_edge in EDGE_RULES if pattern.match(name)), None)
        if planned is None:
            faults.append(f"{name} belongs to no planned edge")
        elif edge != planned:
            faults.append(f"{name} on the {edge} edge, not the {planned} edge")

    # ------------------------------------------------------------------------
    # Bus order
    # ------------------------------------------------------------------------

    # Every bus runs in bit order, bit 0 at the south or west end.
    buses = {}
    for name, (edge, along) in position.items():
        bit = BUS_BIT.match(name)
        if bit:
            buses.setdefault(bit[1], []).append((int(bit[2]), along, edge))
    for bus, bits in sorted(buses.items()):
        bits.sort()
        turns = [f"{bus}[{low[0]}] at {low[1]:.3f} um and [{high[0]}] at {high[1]:.3f} um"
                 for low, high in zip(bits, bits[1:]) if high[1] <= low[1] or high[2] != low[2]]
        if turns:
            faults.append(f"{bus} out of bit order: {turns[0]}" + (f" and {len(turns) - 1} more" if len(turns) > 1 else ""))

    # ------------------------------------------------------------------------
    # Ports between others
    # ------------------------------------------------------------------------

    for pattern, below, above in BETWEEN_RULES:
        members = [name for name in position if pattern.match(name)]
        bounds = [bound for bound in (below, above) if bound]
        missing = [name for name in bounds if name not in position]
        if not members or missing:
            faults.append(f"no ports {pattern.pattern} or no {', '.join(missing)} for the order check")
            continue
        for name in members:
            along = position[name][1]
            if (below and along <= position[below][1]) or (above and along >= position[above][1]):
                faults.append(f"{name} at {along:.3f} um is not between {below or 'the edge end'} and {above}")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    tables = {edge: [] for edge in EDGES}
    for _, along, name, edge, direction, layer in rows:
        bit = BUS_BIT.match(name)
        tables[edge].append((str(len(tables[edge]) + 1), bit[1] if bit else name, bit[2] if bit else "",
                             direction.lower(), layer, f"{along:.3f}"))
    Path(options.out).write_text(document(options, die, units, tables))

    counts = ", ".join(f"{len(tables[edge])} {edge}" for edge in EDGES)
    for fault in faults[:20]:
        print(f"pin_order: {fault}")
    if len(faults) > 20:
        print(f"pin_order: and {len(faults) - 20} more")
    print(f"pin_order: {'FAIL' if faults else 'PASS'} {len(rows)} ports ({counts}), {len(faults)} faults, table in {options.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
