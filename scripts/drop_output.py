#!/usr/bin/env python3
# ============================================================================
# drop_output.py : turn output ports of a netlist into wires
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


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


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--top", required=True, help="module that owns the ports")
    parser.add_argument("--port", action="append", required=True, help="output port to drop, repeatable")
    options = parser.parse_args()

    try:
        text = Path(options.netlist).read_text()
        if len(re.findall(r"^module\s", text, re.M)) != 1:
            raise NetlistError("expected exactly one module, a flat netlist")
        Path(options.output).write_text(drop_outputs(text, options.top, options.port))
    except (OSError, NetlistError) as error:
        print(f"drop_output: {options.netlist}: {error}", file=sys.stderr)
        return 1
    print(f"drop_output: {options.output} without {' '.join(options.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
