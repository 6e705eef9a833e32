#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : flush test of the scan chains in a netlist
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

CLOCKS       = ("clk", "ring_clk")
WINDOW       = 64
FLUSH_BLOCK  = 64
WALK_BLOCK   = 32
LFSR_TAPS    = (31, 28)


class FlushError(Exception):
    pass


@dataclass
class Chain:
    index:     int
    clock:     str
    length:    int
    inversion: int
    flops:     dict = field(default_factory=dict)

    def instances(self):
        return [self.flops[position][1] for position in range(self.length)]


# ============================================================================
# Chain list
# ============================================================================

def read_chains(path, expected):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise FlushError(f"cannot read the chain list: {error}")

    chains = {}
    flop_lines = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "chain":
            if len(words) != 5 or not all(w.isdigit() for w in (words[1], words[3], words[4])):
                raise FlushError(f"{where}: expected 'chain CHAIN CLOCK LENGTH INVERSION', got '{line}'")
            index, clock, length, inversion = int(words[1]), words[2], int(words[3]), int(words[4])
            if clock not in CLOCKS:
                raise FlushError(f"{where}: clock '{clock}' is not one of {', '.join(CLOCKS)}")
            if length < 1 or inversion not in (0, 1):
                raise FlushError(f"{where}: length {length} or inversion {inversion} out of range")
            if index in chains:
                raise FlushError(f"{where}: chain {index} is listed twice")
            chains[index] = Chain(index, clock, length, inversion)
        elif len(words) == 4 and all(w.isdigit() for w in words[:3]):
            flop_lines.append((where, int(words[0]), int(words[1]), int(words[2]), words[3]))
        else:
            raise FlushError(f"{where}: expected 'CHAIN POSITION INVERSION INSTANCE', got '{line}'")

    if sorted(chains) != list(range(expected)):
        raise FlushError(f"{path}: chains {sorted(chains)} listed, expected 0 to {expected - 1}")

    owner = {}
    for where, index, position, inversion, instance in flop_lines:
        chain = chains.get(index)
        if chain is None:
            raise FlushError(f"{where}: flop on chain {index}, which has no 'chain' line")
        if position >= chain.length or position in chain.flops:
            raise FlushError(f"{where}: position {position} repeated or beyond the length {chain.length} of chain {index}")
        if inversion not in (0, 1):
            raise FlushError(f"{where}: inversion {inversion} is not 0 or 1")
        if instance in owner:
            raise FlushError(f"{where}: {instance} is already on chain {owner[instance]}")
        chain.flops[position] = (inversion, instance)
        owner[instance] = index

    for chain in chains.values():
        if len(chain.flops) != chain.length:
            raise FlushError(f"{path}: chain {chain.index} lists {len(chain.flops)} flops, its length is {chain.length}")
    return [chains[index] for index in range(expected)]


# ============================================================================
# Netlist and cell models
# ============================================================================

MODULE_START = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE     = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS     = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def netlist_cells(path):
    """Master of every instance in the netlist, by instance name."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise FlushError(f"cannot read the netlist: {error}")
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        cells[name.lstrip("\\")] = master
    if not cells:
        raise FlushError(f"{path}: no cell instances found")
    return MODULE_START.findall(text), cells


def kit_blocks(directory):
    """Primitives and modules of the kit's Verilog models, by name."""
    files = sorted(Path(directory).glob("asap7sc7p5t_*.v"))
    if not files:
        raise FlushError(f"{directory}: no asap7sc7p5t_*.v cell models")
    primitives, modules = {}, {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return primitives, modules


def write_cell_models(masters, kit, path):
    """The kit ships regular-Vt models only. The L and SL cells share their
    function, so each is written as a renamed copy of its R twin."""
    primitives, modules = kit
    parts = ["`timescale 1ns/10ps", ""]
    parts += [text + "\n" for text in primitives.values()]
    missing = []
    for master in sorted(masters):
        twin = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
        if twin not in modules:
            missing.append(master)
            continue
        body = re.sub(r"^module\s+\w+", f"module {master}", modules[twin], count=1)
        parts += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        raise FlushError(f"no cell model for {', '.join(missing)}")
    path.write_text("\n".join(parts))


def check_netlist(chains, cells, spare_prefix):
    listed = {instance: chain.index for chain in chains for instance in chain.instances()}
    absent = [instance for instance in listed if instance not in cells]
    if absent:
        raise FlushError(f"{len(absent)} listed flops are not in the netlist, first {absent[0]}")
    not_scan = [instance for instance in listed if not cells[instance].startswith("SDF")]
    if not_scan:
        raise FlushError(f"{len(not_scan)} listed instances are not scan flops, first {not_scan[0]} ({cells[not_scan[0]]})")
    unlisted = [name for name, master in cells.items()
                if re.match(r"(SDF|DFF|DHL|DLL)", master) and name not in listed]
    spares = [name for name in unlisted if spare_prefix and name.startswith(spare_prefix)]
    unlisted = [name for name in unlisted if name not in spares]
    if unlisted:
        raise FlushError(f"{len(unlisted)} flops or latches are on no chain, first {unlisted[0]} ({cells[unlisted[0]]})")
    return len(spares)


# ============================================================================
# Stimulus
# ============================================================================

def lfsr_bits(seed, count):
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> (LFSR_TAPS[0] - 1)) ^ (state >> (LFSR_TAPS[1] - 1))) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def chain_pattern(index, cycles, seed):
    """0011 flush block, a walking one in zeros, a walking zero in ones, and
    a pseudo-random tail that makes the delay unique."""
    flush = [(step >> 1) & 1 for step in range(FLUSH_BLOCK)]
    one   = [int(step == WALK_BLOCK // 2) for step in range(WALK_BLOCK)]
    zero  = [1 - bit for bit in one]
    head  = flush + one + zero
    return (head + lfsr_bits(seed * 7919 + index * 104729 + 1, cycles))[:cycles]


# ============================================================================
# Simulation
# ============================================================================

def run_simulation(options, chains, cycles, patterns, build):
    stimulus = build / "stimulus.txt"
    with stimulus.open("w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[chain.index][cycle]) for chain in reversed(chains)) + "\n")

    # The bench includes one file per clock domain, inside its shift loop.
    for domain, clock in (("main", "clk"), ("ring", "ring_clk")):
        with (build / f"scan_flops_{domain}.svh").open("w") as out:
            for chain in chains:
                if chain.clock != clock:
                    continue
                out.write(f'$fwrite({domain}_positions, "{chain.index} %0d ", cycle);\n')
                for instance in chain.instances():
                    out.write(f'$fwrite({domain}_positions, "%b", dut.\\{instance} .QN);\n')
                out.write(f'$fwrite({domain}_positions, "\\n");\n')

    ring_chains = "".join("1" if chain.clock == "ring_clk" else "0" for chain in reversed(chains))
    response  = build / "response.txt"
    positions = [build / "positions_main.txt", build / "positions_ring.txt"]
    for stale in [response] + positions:
        stale.unlink(missing_ok=True)

    command = shlex.split(options.simulator) + [str(Path(source).resolve()) for source in options.sources] + [
        str(options.netlist.resolve()),
        str((build / "cells.v").resolve()),
        f"+incdir+{build.resolve()}",
        f"+stimulus={stimulus.resolve()}",
        f"+response={response.resolve()}",
        f"+main_positions={positions[0].resolve()}",
        f"+ring_positions={positions[1].resolve()}",
        f"+cycles={cycles}",
        f"+snapshots={options.snapshots}",
        f"+ring_chains={ring_chains}",
    ]
    log = build / "sim.log"
    (build / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        with log.open("w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=build,
                                    timeout=options.timeout).returncode
    except FileNotFoundError as error:
        raise FlushError(f"simulator not found: {error}")
    except subprocess.TimeoutExpired:
        raise FlushError(f"simulation exceeded {options.timeout} s, see {log}")
    tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
    if status != 0:
        raise FlushError(f"simulator exited with {status}, see {log}:\n{tail}")
    if not all(path.exists() for path in [response] + positions):
        raise FlushError(f"simulation wrote no response or positions, see {log}:\n{tail}")
    return response, positions


# ============================================================================
# Checks
# ============================================================================

def read_response(path, chains, cycles):
    """scan_out after each rising edge, per chain on its own clock. Index k
    holds the value after k edges; index 0 is unused."""
    lines = path.read_text().splitlines()
    if len(lines) != cycles:
        raise FlushError(f"{path}: {len(lines)} lines, expected {cycles}")
    width = len(chains)
    seen = {chain.index: ["?"] for chain in chains}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2 or any(len(w) != width or set(w) - set("01xzXZ") for w in words):
            raise FlushError(f"{path}:{number}: unparsed line '{line}'")
        for chain in chains:
            word = words[1] if chain.clock == "ring_clk" else words[0]
            seen[chain.index].append(word[width - 1 - chain.index].lower())
    return {index: "".join(bits) for index, bits in seen.items()}


def read_positions(paths, chains, cycles, snapshots):
    """Flop states by chain and cycle, for the last snapshots cycles."""
    states = {chain.index: {} for chain in chains}
    for path in paths:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise FlushError(f"{path}:{number}: unparsed line '{line[:80]}'")
            index, cycle, bits = int(words[0]), int(words[1]), words[2].lower()
            if index not in states or cycle in states[index] or set(bits) - set("01xz"):
                raise FlushError(f"{path}:{number}: unexpected chain {index} at cycle {cycle}")
            if len(bits) != chains[index].length:
                raise FlushError(f"{path}:{number}: chain {index} has {len(bits)} states, expected {chains[index].length}")
            states[index][cycle] = bits
    expected = list(range(cycles - snapshots + 1, cycles + 1))
    for index, by_cycle in states.items():
        if sorted(by_cycle) != expected:
            raise FlushError(f"chain {index}: flop states at {len(by_cycle)} cycles, expected {snapshots}")
    return states


def delay_seen(observed, pattern, cycles):
    """Smallest delay and polarity at which scan_out repeats the pattern
    exactly over a window of at least WINDOW cycles, or None."""
    for polarity in (0, 1):
        expected = "".join(str(bit ^ polarity) for bit in pattern)
        for delay in range(1, cycles - WINDOW + 2):
            if observed[delay:cycles + 1] == expected[:cycles + 1 - delay]:
                return delay, polarity
    return None


def check_chain(chain, observed, pattern, flop_states, cycles):
    checked = mismatches = unknown = 0
    for cycle in range(chain.length, cycles + 1):
        bit = observed[cycle]
        checked += 1
        if bit not in "01":
            unknown += 1
        elif int(bit) != pattern[cycle - chain.length] ^ chain.inversion:
            mismatches += 1

    # After k rising edges the flop at position p holds the bit shifted in
    # at cycle k - 1 - p, inverted p times, and QN carries its complement.
    position_errors = []
    for position in range(chain.length):
        inversion, instance = chain.flops[position]
        wrong = [cycle for cycle, bits in flop_states.items()
                 if bits[position] != str(pattern[cycle - 1 - position] ^ inversion ^ 1)]
        if wrong:
            position_errors.append(f"{position} {instance}: {flop_states[wrong[0]][position]} after {wrong[0]} edges,"
                                   f" {len(wrong)} of {len(flop_states)} snapshots wrong")

    seen = delay_seen(observed, pattern, cycles)
    passed = (checked > 0 and mismatches == 0 and unknown == 0 and not position_errors
              and seen == (chain.length, chain.inversion))
    seen_length, seen_inversion = seen if seen else ("none", "-")
    print(f"{chain.index:5d}  {chain.clock:8s}  {chain.length:6d} {seen_length:>6}  {chain.inversion:9d} {seen_inversion:>4}"
          f"  {checked:7d}  {mismatches:10d}  {unknown:7d}  {len(position_errors):9d}  {'pass' if passed else 'FAIL'}")
    for error in position_errors[:3]:
        print(f"       flop {error}")
    return passed


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a netlist and compares scan_out with the chain list.")
    parser.add_argument("--netlist",     type=Path, required=True, help="routed Verilog netlist")
    parser.add_argument("--chains",      type=Path, required=True, help="chain list written by the scan stitching")
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the kit's asap7sc7p5t_*.v models")
    parser.add_argument("--sources",     nargs="+", required=True, help="testbench and macro models")
    parser.add_argument("--simulator",   required=True, help="simulator command, before the source files")
    parser.add_argument("--out",         type=Path, required=True, help="build folder")
    parser.add_argument("--count",       type=int, default=16, help="number of chains expected")
    parser.add_argument("--margin",      type=int, default=128, help="cycles beyond twice the longest chain")
    parser.add_argument("--snapshots",   type=int, default=16, help="last cycles at which every flop state is compared")
    parser.add_argument("--seed",        type=int, default=1, help="seed of the pseudo-random tail")
    parser.add_argument("--spare-prefix", default="", help="instance prefix of spare flops, which stand on no chain")
    parser.add_argument("--timeout",     type=int, default=1800, help="simulation limit in seconds")
    options = parser.parse_args()

    try:
        if options.margin < WINDOW or not 1 <= options.snapshots <= options.margin:
            raise FlushError(f"--margin must be at least {WINDOW} and --snapshots from 1 to the margin")
        chains = read_chains(options.chains, options.count)
        modules, cells = netlist_cells(options.netlist)
        spares = check_netlist(chains, cells, options.spare_prefix)

        options.out.mkdir(parents=True, exist_ok=True)
        defined = set(modules)
        for source in options.sources:
            defined |= set(MODULE_START.findall(Path(source).read_text()))
        masters = {master for master in cells.values() if master not in defined}
        write_cell_models(masters, kit_blocks(options.cell_models), options.out / "cells.v")

        cycles   = 2 * max(chain.length for chain in chains) + options.margin
        patterns = {chain.index: chain_pattern(chain.index, cycles, options.seed) for chain in chains}
        response, positions = run_simulation(options, chains, cycles, patterns, options.out)

        observed    = read_response(response, chains, cycles)
        flop_states = read_positions(positions, chains, cycles, options.snapshots)
    except (FlushError, OSError) as error:
        print(f"SCAN FLUSH FAIL: {error}")
        return 1

    print(f"{len(chains)} chains, {sum(c.length for c in chains)} flops, {cycles} shift cycles per clock,"
          f" flop states compared after the last {options.snapshots}")
    if spares:
        print(f"{spares} spare flops with the prefix {options.spare_prefix} stand on no chain and are not shifted")
    print("chain  clock     length   seen  inversion seen  checked  mismatches  unknown  bad flops  result")
    results = [check_chain(chain, observed[chain.index], patterns[chain.index], flop_states[chain.index], cycles)
               for chain in chains]
    failed = results.count(False)
    if failed:
        print(f"SCAN FLUSH FAIL: {failed} of {len(chains)} chains")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
