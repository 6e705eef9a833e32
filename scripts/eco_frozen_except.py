#!/usr/bin/env python3
# ============================================================================
# eco_frozen_except.py : frozen except list from the ECO's change report
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

REMOVED = re.compile(r"^removed (\S+) (\S+): (.+)$")


def main():
    parser = argparse.ArgumentParser(description="Prints the [frozen] except list of the cells that an ECO removed.")
    parser.add_argument("changes", type=Path, help="changes.txt written by eco/eco1.tcl")
    options = parser.parse_args()

    removed = []
    for line in options.changes.read_text().splitlines():
        match = REMOVED.match(line)
        if match:
            removed.append(match.group(1))
    if not removed:
        print("eco_frozen_except: no removed cell in the report", file=sys.stderr)
        return 1

    print(f"# scripts/eco_frozen_except.py {options.changes.name}: {len(removed)} removed cells")
    print("except = [")
    for start in range(0, len(removed), 6):
        print("  " + ", ".join(f'"{name}"' for name in removed[start:start + 6]) + ",")
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
