#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : netlist copy without scan outputs or physical cells
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


# ============================================================================
# Output ports
# ============================================================================

def drop_outputs(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise NetlistError(f"no module {top} with a port list")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            raise NetlistError(f"{port} is not a port of {top}")
        names.remove(port)
    port_list = ",\n    ".join(names)
    text = text[: header.start(1)] + port_list + text[header.end(1) :]

    # Declarations
    # The net keeps its drivers and loads, so only the direction changes.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise NetlistError(f"no output declaration of {port}")
    return text


# ============================================================================
# Physical cells
# ============================================================================

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|\w+)\s*\(\s*([^()\s][^()]*?)?\s*\)")


# Tap, fill and decap cells carry no signal, so an instance of one that
# connects a signal means the pattern names a logic cell, and the copy stops.
def drop_physical(text, patterns):
    removed = {}

    def replace(match):
        master, instance, pins = match.groups()
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            return match.group(0)
        connected = [pin for pin, net in CONNECTION.findall(pins) if net]
        if connected:
            raise NetlistError(f"{instance} ({master}) connects {', '.join(connected)}, not a physical cell")
        removed[master] = removed.get(master, 0) + 1
        return ""

    return INSTANCE.sub(replace, text), removed


# ============================================================================
# Spare cells
# ============================================================================

# Spare cells are tied off and drive nothing, so they are removed with the
# nets that only they use. A net that a spare shares with another cell
# means the prefix names logic, and the copy stops.
def drop_spares(text, prefix):
    instances = [(match.group(2), CONNECTION.findall(match.group(3))) for match in INSTANCE.finditer(text)]
    spare_nets = set()
    other_nets = set()
    for instance, connections in instances:
        nets = {net.strip() for _, net in connections if net}
        (spare_nets if instance.startswith(prefix) else other_nets).update(nets)
    shared = sorted(spare_nets & other_nets)
    if shared:
        raise NetlistError(f"spare cells share {len(shared)} nets with other cells, first {shared[0]}")
    count = 0

    def replace(match):
        nonlocal count
        if not match.group(2).startswith(prefix):
            return match.group(0)
        count += 1
        return ""

    text = INSTANCE.sub(replace, text)
    for net in spare_nets:
        text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;[ \t]*\n", "", text, flags=re.M)
    return text, count


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports turned into wires and physical cells removed.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--top", required=True, help="module that owns the ports")
    parser.add_argument("--port", action="append", default=[], help="output port to drop, repeatable")
    parser.add_argument("--physical", action="append", default=[],
                        help="master pattern of cells without signal pins to remove, repeatable")
    parser.add_argument("--spare", default="", help="instance prefix of spare cells to remove with their nets")
    options = parser.parse_args()

    try:
        text = Path(options.netlist).read_text()
        if len(re.findall(r"^module\s", text, re.M)) != 1:
            raise NetlistError("expected exactly one module, a flat netlist")
        text = drop_outputs(text, options.top, options.port)
        text, removed = drop_physical(text, options.physical)
        spares = 0
        if options.spare:
            text, spares = drop_spares(text, options.spare)
        Path(options.output).write_text(text)
    except (OSError, NetlistError) as error:
        print(f"netlist_copy: {options.netlist}: {error}", file=sys.stderr)
        return 1

    dropped = " ".join(options.port) or "no port"
    cells = sum(removed.values())
    print(f"netlist_copy: {options.output} without {dropped}, {cells} physical cells and {spares} spare cells removed")
    for master in sorted(removed):
        print(f"netlist_copy:   {master:32s} {removed[master]:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
