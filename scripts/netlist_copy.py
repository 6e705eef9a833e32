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
# means the prefix names logic, and the copy stops. With keep_used, a spare
# that a metal-only fix wired into the logic stays: one that shares a net
# with a kept cell, tie nets aside, is kept, and so are the tie cells that
# still feed it.
def drop_spares(text, prefix, keep_used=False):
    instances = [(match.group(1), match.group(2), CONNECTION.findall(match.group(3)))
                 for match in INSTANCE.finditer(text)]
    nets_of = {instance: {net.strip() for _, net in connections if net} for _, instance, connections in instances}
    spares = {instance for _, instance, _ in instances if instance.startswith(prefix)}
    ties = set()
    tie_cells = set()
    for master, instance, connections in instances:
        if instance in spares and master.startswith(("TIELO", "TIEHI")):
            ties.update(nets_of[instance])
            tie_cells.add(instance)
    logic_nets = set()
    for instance, nets in nets_of.items():
        if instance not in spares:
            logic_nets.update(nets)
    shared = sorted((set().union(*(nets_of[spare] for spare in spares)) if spares else set()) & logic_nets)
    if shared and not keep_used:
        raise NetlistError(f"spare cells share {len(shared)} nets with other cells, first {shared[0]}")

    used = set()
    grown = True
    while grown:
        grown = False
        for spare in sorted(spares - used):
            if (nets_of[spare] - ties) & logic_nets:
                used.add(spare)
                logic_nets.update(nets_of[spare] - ties)
                grown = True
    used_ties = set().union(*(nets_of[spare] & ties for spare in used)) if used else set()
    for tie in tie_cells:
        if nets_of[tie] & used_ties:
            used.add(tie)
    dropped = spares - used

    kept_nets = set()
    for instance, nets in nets_of.items():
        if instance not in dropped:
            kept_nets.update(nets)
    dropped_nets = set().union(*(nets_of[spare] for spare in dropped)) - kept_nets if dropped else set()

    def replace(match):
        if match.group(2) not in dropped:
            return match.group(0)
        return ""

    text = INSTANCE.sub(replace, text)
    for net in dropped_nets:
        text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;[ \t]*\n", "", text, flags=re.M)
    return text, len(dropped), len(used)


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
    parser.add_argument("--keep-used-spares", action="store_true",
                        help="keep the spare cells that are wired into the logic, and the tie cells that feed them")
    options = parser.parse_args()

    try:
        text = Path(options.netlist).read_text()
        if len(re.findall(r"^module\s", text, re.M)) != 1:
            raise NetlistError("expected exactly one module, a flat netlist")
        text = drop_outputs(text, options.top, options.port)
        text, removed = drop_physical(text, options.physical)
        spares = 0
        kept = 0
        if options.spare:
            text, spares, kept = drop_spares(text, options.spare, options.keep_used_spares)
        Path(options.output).write_text(text)
    except (OSError, NetlistError) as error:
        print(f"netlist_copy: {options.netlist}: {error}", file=sys.stderr)
        return 1

    dropped = " ".join(options.port) or "no port"
    cells = sum(removed.values())
    print(f"netlist_copy: {options.output} without {dropped}, {cells} physical cells and {spares} spare cells removed,"
          f" {kept} spare cells kept")
    for master in sorted(removed):
        print(f"netlist_copy:   {master:32s} {removed[master]:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
