#!/usr/bin/env python3
# ============================================================================
# eco_diff.py : changed register cones between two synthesized netlists
# ============================================================================

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import tempfile
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)

LIBRARY_DIR  = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CELL_LIBRARY = "asap7sc7p5t_{}_RVT_SS_*"
CELL_GROUPS  = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACRO_NAMES  = ("fakeram7_256x32", "fakeram7_64x256", "fakeram7_64x28")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]+_$")


class DiffError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Function:
    """Boolean function of a cell output over its sorted inputs: a truth table
    and a compiled form that works on bit-parallel words."""

    def __init__(self, inputs, text):
        self.inputs = inputs
        self.evaluate = eval("lambda values, full: " + compile_expression(text, inputs))
        rows = 1 << len(inputs)
        masks = []
        for index in range(len(inputs)):
            mask = 0
            for row in range(rows):
                if row >> index & 1:
                    mask |= 1 << row
            masks.append(mask)
        self.table = self.evaluate(masks, (1 << rows) - 1)
        self.smt = smt_expression(text, inputs)


def smt_expression(text, variables):
    """Liberty function as an SMT-LIB term over {0}, {1}, ... for the inputs."""
    python = compile_expression(text, variables)
    tokens = re.findall(r"values\[\d+\]|full|\d+|[()&|^]", python)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            if token == "full":
                return "true"
            if token == "0":
                return "false"
            return "{" + token[7:-1] + "}"
        left = term()
        operator = tokens[position]
        position += 1
        right = term()
        position += 1
        if left == "true" and operator == "^":
            return f"(not {right})"
        name = {"&": "and", "|": "or", "^": "xor"}[operator]
        return f"({name} {left} {right})"

    return term()


def compile_expression(text, variables):
    """Liberty function as a Python expression over values[i], with full as all ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0
    index = {name: number for number, name in enumerate(variables)}

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(full ^ {primary()})"
        if token == "(":
            value = either()
            if take() != ")":
                raise DiffError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "full"
        elif token in index:
            value = f"values[{index[token]}]"
        else:
            raise DiffError(f"unknown term {token} in {text}")
        while peek() == "'":
            take()
            value = f"(full ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    value = either()
    if position != len(tokens):
        raise DiffError(f"trailing terms in {text}")
    return value


class LibraryCell:
    def __init__(self, name):
        self.name       = name
        self.directions = {}
        self.functions  = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")


def cell_key(master):
    """Cell name without size and threshold voltage: AO32x1_ASAP7_75t_L gives AO32."""
    match = re.match(r"^(.*?)(x\d+p?\d*f?|xp\d+)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    depth = 0
    cell = None
    pin  = None
    pin_depth = None
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
            if match and depth == 1:
                name = match.group(1)
                cell = cells.setdefault(cell_key(name) if "_ASAP7_" in name else name, LibraryCell(name))
            elif cell is not None and depth == 2:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    cell.sequential = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    cell.directions[pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell.functions[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None


def read_libraries():
    cells = {}
    for group in CELL_GROUPS:
        for path in sorted(LIBRARY_DIR.glob(CELL_LIBRARY.format(group) + ".lib*")):
            read_liberty(path, cells)
    for macro in MACRO_NAMES:
        read_liberty(LIBRARY_DIR / f"{macro}.lib", cells)
    if not cells:
        raise DiffError(f"no cells read from {LIBRARY_DIR}")

    # Truth tables, and outputs that come from state, which are cone leaves
    for cell in cells.values():
        inputs = cell.inputs()
        cell.tables = {}
        for output in cell.outputs():
            text = cell.functions.get(output)
            if text is None or cell.sequential:
                continue
            names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))
            if not names <= set(inputs):
                continue
            cell.tables[output] = Function(inputs, text)
    return cells


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.S | re.X)


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name   = name
        self.master = master
        self.pins   = {}


class Netlist:
    def __init__(self, path):
        self.path    = path
        self.module  = None
        self.ports   = {}
        self.widths  = {}
        self.cells   = {}
        self.assigns = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        tokens = list(tokenize(text))
        position = 0

        def peek(offset=0):
            index = position + offset
            return tokens[index] if index < len(tokens) else (None, None)

        def take(expected=None):
            nonlocal position
            kind, value = tokens[position]
            if expected is not None and value != expected:
                raise DiffError(f"{self.path}: expected {expected}, found {value}")
            position += 1
            return value

        def skip_statement():
            while take() != ";":
                pass

        def reference():
            kind, value = peek()
            if value == "{":
                take("{")
                bits = []
                while peek()[1] != "}":
                    bits.extend(reference())
                    if peek()[1] == ",":
                        take(",")
                take("}")
                return bits
            if kind == "constant":
                take()
                digits = value.split("'")[1][1:].replace("_", "")
                base = {"b": 2, "h": 16, "d": 10}[value.split("'")[1][0].lower()]
                width = int(value.split("'")[0] or 1)
                number = int(digits, base)
                return [f"1'b{number >> bit & 1}" for bit in reversed(range(width))]
            name = take()
            if peek()[1] == "[":
                take("[")
                high = int(take())
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            kind, value = peek()
            if value == "module":
                take()
                self.module = take()
                skip_statement()
            elif value in ("input", "output", "inout", "wire"):
                take()
                bounds = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bounds = (high, low)
                names = [take()]
                while peek()[1] == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    if bounds:
                        self.widths[name] = bounds
                    if value != "wire":
                        self.ports[name] = value
            elif value == "assign":
                take()
                target = reference()
                take("=")
                source = reference()
                take(";")
                self.assigns.extend(zip(target, source))
            elif value == "endmodule":
                take()
            elif kind in ("name", "escaped"):
                master = take()
                name = take()
                cell = Cell(name, master)
                take("(")
                while peek()[1] == ".":
                    take(".")
                    pin = take()
                    take("(")
                    bits = reference() if peek()[1] != ")" else []
                    take(")")
                    if len(bits) == 1:
                        cell.pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            cell.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[name] = cell
            else:
                raise DiffError(f"{self.path}: unexpected {value}")

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


# ============================================================================
# Connectivity and signatures
# ============================================================================

def digest(*parts):
    return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=12).hexdigest()


class Design:
    """A netlist with drivers, loads and a signature for every net."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver  = {}
        self.loads   = defaultdict(list)
        self.memo    = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.inputs  = set(netlist.port_bits("input"))
        self.outputs = netlist.port_bits("output")
        self.alias   = {}

        for target, source in netlist.assigns:
            self.alias[target] = source
        for cell in netlist.cells.values():
            if not cell.pins:
                continue
            library_cell = self.library_cell(cell.master)
            for pin, net in cell.pins.items():
                net = self.resolve(net)
                cell.pins[pin] = net
                direction = library_cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
            if cell.master.startswith("fakeram"):
                self.macros[cell.name] = cell
            elif cell.master.startswith("ICG"):
                self.gates[cell.name] = cell
            elif library_cell.sequential:
                self.registers[register_key(cell.name)] = cell

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def library_cell(self, master):
        key = cell_key(master)
        if key not in self.library:
            raise DiffError(f"{master} is in no library that was read")
        return self.library[key]

    def leaf(self, net):
        """Signature of a net that a cone stops at, or None for logic."""
        if net.startswith("1'b"):
            return CONSTANT_ONE if net[-1] == "1" else CONSTANT_ZERO
        if net in self.inputs:
            return digest("port", net)
        if net not in self.driver:
            return digest("undriven", net)
        cell, pin = self.driver[net]
        library_cell = self.library_cell(cell.master)
        if pin in library_cell.tables:
            table = library_cell.tables[pin]
            if not table.inputs:
                return CONSTANT_ONE if table.table else CONSTANT_ZERO
            return None
        if cell.master.startswith("fakeram"):
            return digest("macro", cell.name, pin)
        if cell.master.startswith("ICG"):
            return digest("gate", cell.name, pin)
        return digest("register", register_key(cell.name), pin)

    def signature(self, net):
        """Signature of the function of a net over its cone's leaves.

        A gate's function is written over its distinct inputs, sorted by
        their own signatures, with inverted inputs taken as their source and
        the output in the phase that is 0 for all inputs 0. So pin order,
        repeated pins, buffers, inverters and the choice among cells of the
        same function leave it unchanged. A trailing ~ marks the inverted
        phase.
        """
        canon, phase = self.canonical(net)
        return canon + ("~" if phase else "")

    def canonical(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = (digest("loop", net), 0)
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf in (CONSTANT_ZERO, CONSTANT_ONE):
                value = (CONSTANT_ZERO, 1 if leaf == CONSTANT_ONE else 0)
            else:
                value = (leaf, 0)
            self.memo[net] = value
            return value
        cell, pin = self.driver[net]
        table = self.library_cell(cell.master).tables[pin]
        children = [self.canonical(cell.pins.get(name, "1'b0")) for name in table.inputs]
        value = reduce_function(table, children)
        self.memo[net] = value
        return value

    def simulate(self, net, leaf_value, memo, full):
        """Bit-parallel value of a net from the values of its cone's leaves."""
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf == CONSTANT_ZERO:
            value = 0
        elif leaf == CONSTANT_ONE:
            value = full
        elif leaf is not None:
            value = leaf_value(leaf)
        else:
            memo[net] = 0
            cell, pin = self.driver[net]
            table = self.library_cell(cell.master).tables[pin]
            inputs = [self.simulate(cell.pins.get(name, "1'b0"), leaf_value, memo, full) for name in table.inputs]
            value = table.evaluate(inputs, full)
        memo[net] = value
        return value

    def leaves(self, net):
        """Leaf signatures of the cone behind a net, constants left out."""
        found = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf not in (CONSTANT_ZERO, CONSTANT_ONE):
                    found.add(leaf)
                continue
            cell, pin = self.driver[current]
            table = self.library_cell(cell.master).tables[pin]
            pending.extend(cell.pins.get(name, "1'b0") for name in table.inputs)
        return found

    def cone(self, net, stop=None):
        """Cells of the cone behind a net, down to leaves and to nets in stop."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if stop is not None and stop(current):
                continue
            if self.leaf(current) is not None:
                continue
            cell, pin = self.driver[current]
            found.append(cell)
            table = self.library_cell(cell.master).tables[pin]
            pending.extend(cell.pins.get(name, "1'b0") for name in table.inputs)
        return found


CONSTANT_ZERO = digest("constant", "0")
CONSTANT_ONE  = digest("constant", "1")


def reduce_function(table, children):
    """Canonical (signature, phase) of a gate from its table and its inputs' (signature, phase)."""
    count = len(table.inputs)
    variables = sorted({canon for canon, phase in children if canon != CONSTANT_ZERO})
    index = {canon: position for position, canon in enumerate(variables)}
    rows = 1 << len(variables)
    values = 0
    for row in range(rows):
        cell_row = 0
        for pin, (canon, phase) in enumerate(children):
            bit = phase if canon == CONSTANT_ZERO else (row >> index[canon] & 1) ^ phase
            cell_row |= bit << pin
        values |= (table.table >> cell_row & 1) << row

    # Inputs that the function does not depend on are dropped.
    kept = []
    for position in range(len(variables)):
        for row in range(rows):
            if not row >> position & 1 and (values >> row & 1) != (values >> (row | 1 << position) & 1):
                kept.append(position)
                break
    if len(kept) < len(variables):
        reduced = 0
        for row in range(1 << len(kept)):
            full_row = 0
            for new_position, position in enumerate(kept):
                full_row |= (row >> new_position & 1) << position
            reduced |= (values >> full_row & 1) << row
        variables = [variables[position] for position in kept]
        values = reduced
        rows = 1 << len(variables)

    phase = values & 1
    if phase:
        values ^= (1 << rows) - 1
    if not variables:
        return (CONSTANT_ZERO, phase)
    if len(variables) == 1 and values == 0b10:
        return (variables[0], phase)
    return (digest("function", str(len(variables)), format(values, "x"), *variables), phase)


# Endpoints whose cone differs in structure are compared by function: first
# on random words, then over every input combination where the cone has at
# most EXHAUSTIVE_LEAVES leaves.
RANDOM_BITS       = 4096
EXHAUSTIVE_LEAVES = 18


def random_word(leaf):
    generator = random.Random(int(leaf, 16))
    return generator.getrandbits(RANDOM_BITS)


def variable_words(count):
    rows = 1 << count
    words = []
    for index in range(count):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, rows, period):
            pattern |= block << start
        words.append(pattern)
    return words


def compare_function(old, old_net, new, new_net, random_memos):
    """'changed', 'equal' (proved over every input) or 'similar' (equal on random words)."""
    full = (1 << RANDOM_BITS) - 1
    old_word = old.simulate(old_net, random_word, random_memos[0], full)
    new_word = new.simulate(new_net, random_word, random_memos[1], full)
    if old_word != new_word:
        return "changed"
    leaves = sorted(old.leaves(old_net) | new.leaves(new_net))
    if len(leaves) > EXHAUSTIVE_LEAVES:
        return "similar"
    words = dict(zip(leaves, variable_words(len(leaves))))
    full = (1 << (1 << len(leaves))) - 1
    old_word = old.simulate(old_net, words.__getitem__, {}, full)
    new_word = new.simulate(new_net, words.__getitem__, {}, full)
    return "equal" if old_word == new_word else "changed"


def prove_equal(old, new, pairs, folder):
    """Endpoints proved equal by the SMT solver, from (key, old net, new net)."""
    names = {}
    definitions = []

    def define(design, tag, net):
        key = (tag, net)
        if key in names:
            return names[key]
        leaf = design.leaf(net)
        if leaf == CONSTANT_ZERO:
            names[key] = "false"
        elif leaf == CONSTANT_ONE:
            names[key] = "true"
        elif leaf is not None:
            if ("leaf", leaf) not in names:
                names[("leaf", leaf)] = f"l{len(names)}"
                definitions.append(f"(declare-const {names[('leaf', leaf)]} Bool)")
            names[key] = names[("leaf", leaf)]
        else:
            # A loop, which no register breaks, is cut at a free variable.
            names[key] = f"{tag}{len(names)}"
            index = len(definitions)
            definitions.append(f"(declare-const {names[key]} Bool)")
            cell, pin = design.driver[net]
            table = design.library_cell(cell.master).tables[pin]
            inputs = [define(design, tag, cell.pins.get(name, "1'b0")) for name in table.inputs]
            definitions[index] = None
            definitions.append(f"(define-fun {names[key]} () Bool {table.smt.format(*inputs)})")
        return names[key]

    queries = []
    for key, old_net, new_net in pairs:
        queries.append((key, define(old, "o", old_net), define(new, "n", new_net)))
    script = Path(folder) / "equal.smt2"
    lines = ["(set-option :timeout 20000)"] + [line for line in definitions if line is not None]
    for key, old_name, new_name in queries:
        lines += ["(push)", f"(assert (not (= {old_name} {new_name})))", "(check-sat)", "(pop)"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(script)], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(queries):
        raise DiffError(f"z3 answered {len(answers)} of {len(queries)} queries: {result.stderr.strip()[:200]}")
    return {key: answer for (key, _, _), answer in zip(queries, answers)}


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ============================================================================
# Endpoints
# ============================================================================

def endpoints(design):
    """Every point whose cone the comparison covers, keyed by kind, name and pin."""
    found = {}
    for key, cell in design.registers.items():
        for pin in ("D", "CLK"):
            found[("register", key, pin)] = cell.pins.get(pin, "1'b0")
    for name, cell in design.gates.items():
        for pin in ("CLK", "ENA", "SE"):
            found[("gate", name, pin)] = cell.pins.get(pin, "1'b0")
    for name, cell in design.macros.items():
        library_cell = design.library_cell(cell.master)
        for pin, net in cell.pins.items():
            if library_cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input":
                found[("macro", name, pin)] = net
    for port in design.outputs:
        found[("output", port, "")] = port if port in design.driver or port in design.inputs else design.resolve(port)
    return found


def module_of(name, depth=2):
    parts = name.split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


# ============================================================================
# Patch
# ============================================================================

def tcl_list(*fields):
    return " ".join("{" + str(field) + "}" for field in fields)


class Patch:
    def __init__(self, old, new, layout, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix

        # Nets that the layout can lend to a new cone, by signature. The
        # routed netlist is read like the synthesized one, so repair buffers,
        # inverter pairs, resized and swapped cells keep a net's signature.
        # Among equal nets the one that no buffer drives is taken.
        source = layout if layout is not None else old
        self.old_nets = {}
        for net in sorted(source.driver):
            if source.leaf(net) is not None:
                continue
            signature = source.signature(net)
            cell, pin = source.driver[net]
            buffered = cell_key(cell.master) in ("BUF", "HB1")
            if signature not in self.old_nets or not buffered and self.old_nets[signature][1]:
                self.old_nets[signature] = (net, buffered)
        self.old_nets = {signature: entry[0] for signature, entry in self.old_nets.items()}
        self.cells = {}
        self.reused = set()
        self.references = set()

    def reference(self, net):
        """How the layout finds a net of the new netlist: an existing net or a new one."""
        found = self.find(net)
        self.references.add(found)
        return found

    def find(self, net):
        new = self.new
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if net in new.inputs:
            return ("port", net)
        if net not in new.driver:
            return ("constant", "0")
        cell, pin = new.driver[net]
        library_cell = new.library_cell(cell.master)
        if pin in library_cell.tables and not library_cell.tables[pin].inputs:
            return ("constant", "1" if library_cell.tables[pin].table else "0")
        if cell.master.startswith("fakeram"):
            return ("macro", cell.name, pin)
        if cell.master.startswith("ICG"):
            return ("gate", cell.name, pin)
        if library_cell.sequential:
            key = register_key(cell.name)
            old_cell = self.old.registers.get(key)
            return ("register", old_cell.name if old_cell else cell.name, pin)
        signature = new.signature(net)
        if signature in self.old_nets:
            self.reused.add(self.old_nets[signature])
            return ("net", self.old_nets[signature])
        table = library_cell.tables[pin]
        if len(table.inputs) == 1 and table.table == 0b10:
            # A buffer of the new netlist is left out: its load takes its input.
            return self.reference(cell.pins.get(table.inputs[0], "1'b0"))
        if cell.name not in self.cells:
            self.cells[cell.name] = None
            self.cells[cell.name] = {pin_name: self.reference(pin_net) if pin_name in library_cell.inputs() else None
                                     for pin_name, pin_net in cell.pins.items()}
        return ("new", self.net_name(net))

    def net_name(self, net):
        return self.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def cell_name(self, name):
        return self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    def clock(self, net):
        """Clock source of a register or gate: a clock port or a clock gate."""
        new = self.new
        for depth in range(64):
            if net in new.inputs:
                return ("clock", "port", net)
            if net not in new.driver:
                break
            cell, pin = new.driver[net]
            if cell.master.startswith("ICG"):
                return ("clock", "gate", cell.name)
            library_cell = new.library_cell(cell.master)
            table = library_cell.tables.get(pin)
            if table is None or len(table.inputs) != 1:
                break
            net = cell.pins[table.inputs[0]]
        raise DiffError(f"clock net {net} comes from no port or clock gate")


def main():
    parser = argparse.ArgumentParser(description="Changed register cones between two synthesized netlists.")
    parser.add_argument("old", help="netlist of the release")
    parser.add_argument("new", nargs="?", help="netlist of the changed RTL; without it, only the old one is read")
    parser.add_argument("--layout", help="netlist written from the routed design, for the nets that can be reused")
    parser.add_argument("--patch", help="file of cells and connections for the layout script")
    parser.add_argument("--report", help="report file; standard output by default")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of new cells and nets")
    arguments = parser.parse_args()

    library = read_libraries()
    lines = []

    old = Design(Netlist(arguments.old), library)
    old_points = endpoints(old)
    old_signatures = {key: old.signature(net) for key, net in old_points.items()}
    lines.append(f"old netlist   {arguments.old}")
    lines.append(f"  cells {len(old.netlist.cells)}, registers {len(old.registers)}, clock gates {len(old.gates)}, "
                 f"macros {len(old.macros)}, endpoints {len(old_points)}")
    if arguments.new is None:
        write_report(arguments.report, lines)
        return 0

    new = Design(Netlist(arguments.new), library)
    new_points = endpoints(new)
    new_signatures = {key: new.signature(net) for key, net in new_points.items()}
    lines.append(f"new netlist   {arguments.new}")
    lines.append(f"  cells {len(new.netlist.cells)}, registers {len(new.registers)}, clock gates {len(new.gates)}, "
                 f"macros {len(new.macros)}, endpoints {len(new_points)}")

    # Endpoints by outcome
    added   = sorted(key for key in new_points if key not in old_points)
    removed = sorted(key for key in old_points if key not in new_points)
    structural = sorted(key for key in new_points if key in old_points and new_signatures[key] != old_signatures[key])
    random_memos = ({}, {})
    outcomes = {key: compare_function(old, old_points[key], new, new_points[key], random_memos) for key in structural}
    changed = [key for key in structural if outcomes[key] == "changed"]
    similar = [key for key in structural if outcomes[key] == "similar"]
    proved  = [key for key in structural if outcomes[key] == "equal"]

    # The rest goes to the SMT solver; what it cannot prove counts as changed.
    if similar:
        with tempfile.TemporaryDirectory() as folder:
            solved = prove_equal(old, new, [(key, old_points[key], new_points[key]) for key in similar], folder)
        proved += [key for key in similar if solved[key] == "unsat"]
        changed = sorted(changed + [key for key in similar if solved[key] != "unsat"])
        unproved = {key: solved[key] for key in similar if solved[key] != "unsat"}
    else:
        unproved = {}
    added_registers   = sorted({key[1] for key in added if key[0] == "register"})
    removed_registers = sorted({key[1] for key in removed if key[0] == "register"})
    added_gates       = sorted({key[1] for key in added if key[0] == "gate"})
    removed_gates     = sorted({key[1] for key in removed if key[0] == "gate"})

    # Nets of the new netlist with no net of equal signature in the old one
    old_all = {old.signature(net) for net in old.driver}
    unmatched = [net for net in new.driver if new.leaf(net) is None and new.signature(net) not in old_all]

    layout = Design(Netlist(arguments.layout), library) if arguments.layout else None
    patch = Patch(old, new, layout, arguments.prefix)

    records = []
    for key in added + changed:
        kind, name, pin = key
        if kind == "register" and pin == "CLK" or kind == "gate" and pin == "CLK":
            continue
        if kind == "register" and name in added_registers or kind == "gate" and name in added_gates:
            continue
        target = old.registers[name].name if kind == "register" else name
        if kind == "register" and pin == "CLK":
            continue
        records.append(tcl_list("endpoint", kind, target, pin, *patch.reference(new_points[key])))
    for key in changed:
        if key[2] == "CLK":
            kind, name, pin = key
            target = old.registers[name].name if kind == "register" else name
            records.append(tcl_list("reclock", kind, target, *patch.clock(new_points[key])))
    for name in added_gates:
        cell = new.gates[name]
        records.append(tcl_list("gate", name, cell.master, *patch.clock(cell.pins["CLK"])))
        for pin in ("ENA", "SE"):
            records.append(tcl_list("endpoint", "gate", name, pin, *patch.reference(cell.pins.get(pin, "1'b0"))))
    for key in added_registers:
        cell = new.registers[key]
        records.append(tcl_list("register", cell.name, cell.master, *patch.clock(cell.pins["CLK"])))
        records.append(tcl_list("endpoint", "register", cell.name, "D", *patch.reference(cell.pins.get("D", "1'b0"))))

    # New cells, their used outputs first, then their inputs
    used = {reference[1] for reference in patch.references if reference[0] == "new"}
    cell_records = []
    input_records = []
    for name, pins in patch.cells.items():
        cell = new.netlist.cells[name]
        cell_records.append(tcl_list("cell", patch.cell_name(name), cell.master))
        for pin, reference in pins.items():
            if reference is None:
                net = patch.net_name(cell.pins[pin])
                if net in used:
                    cell_records.append(tcl_list("pin", patch.cell_name(name), pin, "new", net))
            else:
                input_records.append(tcl_list("pin", patch.cell_name(name), pin, *reference))
    cell_records += input_records

    # Old cells that only the changed and removed endpoints used
    live = set()
    pending = [net for key, net in old_points.items() if key not in removed and key not in changed]
    pending += list(patch.reused)
    for key in changed:
        if key[0] == "register" and key[2] == "CLK":
            pending.append(old_points[key])
    for cell in old.netlist.cells.values():
        if cell.master.startswith(("fakeram", "ICG")) or old.library_cell(cell.master).sequential:
            if not (register_key(cell.name) in removed_registers or cell.name in removed_gates):
                pending.extend(net for pin, net in cell.pins.items() if pin in ("CLK", "ENA", "SE", "D") or cell.master.startswith("fakeram"))
    while pending:
        net = pending.pop()
        if net in live:
            continue
        live.add(net)
        if net in old.driver and old.leaf(net) is None:
            cell, pin = old.driver[net]
            table = old.library_cell(cell.master).tables[pin]
            pending.extend(cell.pins.get(name, "1'b0") for name in table.inputs)
    dead_users = defaultdict(list)
    for key in changed + removed:
        for cell in old.cone(old_points[key]):
            dead_users[cell.name].append(key)
    dead = []
    for name, users in sorted(dead_users.items()):
        cell = old.netlist.cells[name]
        outputs = [net for pin, net in cell.pins.items() if (cell, pin) == old.driver.get(net)]
        if any(net in live for net in outputs):
            continue
        first = users[0]
        reason = f"old cone of {first[0]} {old.registers[first[1]].name if first[0] == 'register' and first[1] in old.registers else first[1]} {first[2]}".rstrip()
        if len(users) > 1:
            reason += f" and {len(users) - 1} more"
        dead.append((name, cell.master, reason))
    remove_records = [tcl_list("remove", name, master, reason) for name, master, reason in dead]
    for key in removed_registers:
        cell = old.registers[key]
        remove_records.append(tcl_list("remove", cell.name, cell.master, "register not in the new netlist"))
    for name in removed_gates:
        remove_records.append(tcl_list("remove", name, old.gates[name].master, "clock gate not in the new netlist"))

    # Report
    lines.append("")
    lines.append("endpoints")
    lines.append(f"  new registers           {len(added_registers)}")
    lines.append(f"  removed registers       {len(removed_registers)}")
    lines.append(f"  new clock gates         {len(added_gates)}")
    lines.append(f"  removed clock gates     {len(removed_gates)}")
    for kind in ("register", "gate", "macro", "output"):
        count = len([key for key in changed if key[0] == kind])
        lines.append(f"  changed {kind + ' cones':16} {count}")
    lines.append(f"  other structure, same function {len(proved):9}")
    lines.append("")
    lines.append("changed endpoints by module")
    modules = Counter(module_of(key[1]) for key in changed)
    for module, count in modules.most_common():
        lines.append(f"  {module:48} {count}")
    lines.append("")
    lines.append("new netlist nets without an equal net in the old one")
    lines.append(f"  all                     {len(unmatched)}")
    by_module = Counter(module_of(key[1]) for key in added + changed)
    lines.append(f"  new cells for the patch {len(patch.cells)}")
    lines.append(f"  old nets reused         {len(patch.reused)}")
    lines.append(f"  old cells left unused   {len(dead)}")
    masters = Counter(cell_key(new.netlist.cells[name].master) for name in patch.cells)
    lines.append("  new cells by type       " + ", ".join(f"{key} {count}" for key, count in masters.most_common()))
    lines.append("")
    lines.append("new registers")
    lines.extend(f"  {name}" for name in added_registers)
    lines.append("removed registers")
    lines.extend(f"  {name}" for name in removed_registers)
    lines.append("changed endpoints")
    for key in changed:
        note = {"sat": " (equal on random inputs, differs by the solver)", "unknown": " (equal on random inputs, solver timed out)"}
        lines.append(f"  {' '.join(key).rstrip()}{note.get(unproved.get(key), '')}")
    lines.append("old cells left unused")
    lines.extend(f"  {name} {master}: {reason}" for name, master, reason in dead)
    write_report(arguments.report, lines)

    if arguments.patch:
        with open(arguments.patch, "w") as handle:
            handle.write("\n".join(records + cell_records + remove_records) + "\n")
    return 0


def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    if path:
        Path(path).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DiffError as error:
        sys.exit(f"eco_diff: {error}")
