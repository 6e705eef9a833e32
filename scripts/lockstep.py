#!/usr/bin/env python3
# ============================================================================
# lockstep.py : lockstep run of two RTL copies on the bench
# ============================================================================

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP             = "rcmp"
RELEASE_PREFIX  = "release_"
GRADE_PREFIX    = "grade_"
RELEASE_NAME    = "release 1.3"
GRADE_NAME      = "grade"
CLOCKS          = ("clk", "ring_clk")
FAIL_MARK       = "BENCH FAIL lockstep:"
COUNT_MARK      = "lockstep compared"

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"
DIRECTIONS = ("input", "output", "inout")


class LockstepError(Exception):
    pass


# ============================================================================
# Source text
# ============================================================================

# skipped by the renaming
SKIPPED = r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\\n])*\""


# comments blanked, line breaks kept
def without_comments(text):
    def blank(match):
        found = match.group(0)
        if found.startswith('"'):
            return found
        return re.sub(r"[^\n]", " ", found)
    return re.sub(SKIPPED, blank, text, flags=re.S)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def declared_modules(path):
    text = without_comments(Path(path).read_text())
    return re.findall(rf"\b(?:module|macromodule)\s+({IDENTIFIER})", text)


# offset of the closing bracket
def closing(text, start):
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for offset in range(start, len(text)):
        character = text[offset]
        if character in pairs:
            stack.append(pairs[character])
        elif stack and character == stack[-1]:
            stack.pop()
            if not stack:
                return offset
        elif character in ")]}":
            raise LockstepError(f"unbalanced '{character}' at line {line_of(text, offset)}")
    raise LockstepError(f"no closing bracket for line {line_of(text, start)}")


# items between top-level commas
def split_top(text):
    items, depth, current = [], 0, []
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(character)
    items.append("".join(current))
    return [" ".join(item.split()) for item in items if item.strip()]


# ============================================================================
# Top-level header
# ============================================================================

# ANSI header of the top
def top_header(path):
    text = without_comments(Path(path).read_text())
    found = re.search(rf"\bmodule\s+{TOP}\b\s*", text)
    if not found:
        raise LockstepError(f"{path}: no module {TOP}")
    offset = found.end()

    parameters = []
    if text.startswith("#", offset):
        open_paren = text.index("(", offset)
        close_paren = closing(text, open_paren)
        for item in split_top(text[open_paren + 1:close_paren]):
            match = re.fullmatch(rf"(?:parameter\s+)?(.*?)\s*\b({IDENTIFIER})\s*=\s*(.+)", item)
            if not match or match.group(1).startswith("localparam"):
                raise LockstepError(f"{path}: parameter '{item}' not understood")
            parameters.append((match.group(2), item if item.startswith("parameter") else "parameter " + item))
        offset = close_paren + 1

    open_paren = re.compile(r"\s*\(").match(text, offset)
    if not open_paren:
        raise LockstepError(f"{path}: no port list after module {TOP}")
    start = open_paren.end() - 1
    close_paren = closing(text, start)
    if not re.match(r"\s*;", text[close_paren + 1:]):
        raise LockstepError(f"{path}: port list of {TOP} not followed by ';'")

    ports, direction, kind = [], None, None
    for item in split_top(text[start + 1:close_paren]):
        match = re.fullmatch(rf"(?:({'|'.join(DIRECTIONS)})\s+)?(.*?)\s*\b({IDENTIFIER})", item)
        if not match:
            raise LockstepError(f"{path}: port '{item}' not understood (unpacked size or default?)")
        if match.group(1):
            direction, kind = match.group(1), match.group(2)
        elif match.group(2):
            raise LockstepError(f"{path}: port '{item}' without a direction")
        if direction is None:
            raise LockstepError(f"{path}: non-ANSI port list")
        ports.append((direction, kind or "logic", match.group(3)))
    if not ports:
        raise LockstepError(f"{path}: {TOP} has no ports")
    return parameters, ports


# ============================================================================
# Renamed copies
# ============================================================================

# Any other use of a module name in code is an error, since it may be an
# instantiation that the patterns missed.
def renamed(path, names, prefix):
    text = Path(path).read_text()
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    pattern = re.compile(rf"({SKIPPED})|\b({alternatives})\b", re.S)
    instance = re.compile(rf"\s*#\s*\(|\s+{IDENTIFIER}\s*(?:\[[^\]]*\]\s*)*\(")
    declaration = re.compile(r"\b(?:module|macromodule)\s+$")
    label = re.compile(r"\bendmodule\s*:\s*$")
    counts = {"declarations": 0, "labels": 0, "instances": 0}
    problems = []

    def replace(match):
        if match.group(1):
            return match.group(1)
        name = match.group(2)
        before = text[max(0, match.start() - 40):match.start()]
        if declaration.search(before):
            counts["declarations"] += 1
            return prefix + name
        if label.search(before):
            counts["labels"] += 1
            return prefix + name
        if instance.match(text, match.end()):
            counts["instances"] += 1
            return prefix + name
        problems.append(f"{path}:{line_of(text, match.start())}: '{name}' neither declared nor instantiated here")
        return name

    result = pattern.sub(replace, text)
    if problems:
        raise LockstepError("\n".join(problems))
    return result, counts


def write_copy(files, prefix, folder):
    names = set()
    for path in files:
        names.update(declared_modules(path))
    if TOP not in names:
        raise LockstepError(f"no module {TOP} in the {prefix.rstrip('_')} files")
    folder.mkdir(parents=True, exist_ok=True)
    written, declarations, instances = [], 0, 0
    for path in files:
        target = folder / Path(path).name
        if target in written:
            raise LockstepError(f"two files named {target.name} in the {prefix.rstrip('_')} list")
        text, counts = renamed(path, names, prefix)
        target.write_text(text)
        written.append(target)
        declarations += counts["declarations"]
        instances += counts["instances"]
    if declarations != len(names):
        raise LockstepError(f"{declarations} declarations renamed for {len(names)} modules")
    return written, len(names), instances


# ============================================================================
# Wrapper
# ============================================================================

# packed range of a port
def port_range(kind):
    return " ".join(re.findall(r"\[[^\]]*\]", kind))


def wrapper_text(parameters, ports):
    outputs = [port for port in ports if port[0] == "output"]
    clocks = [name for name in CLOCKS if any(port[2] == name and port[0] == "input" for port in ports)]
    if len(clocks) != len(CLOCKS):
        raise LockstepError(f"{TOP} lacks one of the input clocks {', '.join(CLOCKS)}")
    if any(port[0] == "inout" for port in ports):
        raise LockstepError(f"{TOP} has an inout port, which the wrapper can't share")
    if not outputs:
        raise LockstepError(f"{TOP} has no outputs to compare")
    name_width = max(len(port[2]) for port in ports)
    type_width = max(len(port[1]) for port in ports)
    lines = []
    add = lines.append
    rule = "// " + "=" * 76
    inner_rule = "  // " + "=" * 74

    add(rule)
    add(f"// {TOP}.sv : lockstep of {RELEASE_NAME} and the grade")
    add(rule)
    add("")
    add("// Generated by scripts/lockstep.py. The bench sees the grade's copy;")
    add(f"// {RELEASE_NAME}'s copy runs on the same inputs and every output of")
    add("// the two is compared just before each rising edge of each clock.")
    add("")
    if parameters:
        add(f"module {TOP} #(")
        add(",\n".join(f"  {text}" for _, text in parameters))
        add(") (")
    else:
        add(f"module {TOP} (")
    port_lines = [f"  {direction:<6} {kind:<{type_width}} {name}" for direction, kind, name in ports]
    add(",\n".join(port_lines))
    add(");")
    add("")

    add(inner_rule)
    add("  // Outputs of both copies")
    add(inner_rule)
    add("")
    range_width = max(len(port_range(kind)) for _, kind, _ in outputs)
    for _, kind, name in outputs:
        add(f"  logic {port_range(kind):<{range_width}} {RELEASE_PREFIX}{name};")
    for _, kind, name in outputs:
        add(f"  logic {port_range(kind):<{range_width}} {GRADE_PREFIX}{name};")
    add("")
    for _, _, name in outputs:
        add(f"  assign {name:<{name_width}} = {GRADE_PREFIX}{name};")
    add("")

    for prefix, label in ((RELEASE_PREFIX, RELEASE_NAME), (GRADE_PREFIX, GRADE_NAME)):
        add(f"  // {label}")
        if parameters:
            parameter_width = max(len(name) for name, _ in parameters)
            add(f"  {prefix}{TOP} #(")
            add(",\n".join(f"    .{name:<{parameter_width}} ({name})" for name, _ in parameters))
            add(f"  ) u_{prefix.rstrip('_')} (")
        else:
            add(f"  {prefix}{TOP} u_{prefix.rstrip('_')} (")
        connections = []
        for direction, _, name in ports:
            signal = prefix + name if direction == "output" else name
            connections.append(f"    .{name:<{name_width}} ({signal})")
        add(",\n".join(connections))
        add("  );")
        add("")

    add(inner_rule)
    add("  // Comparison before each rising edge")
    add(inner_rule)
    add("")
    add("  // Clocking blocks with #1step input skew sample in the preponed")
    add("  // region: the values held just before the edge, whichever process")
    add("  // of the bench or the design runs first in that time step.")
    sampled = [f"{prefix}{name}" for _, _, name in outputs for prefix in (RELEASE_PREFIX, GRADE_PREFIX)]
    for clock in CLOCKS:
        add(f"  clocking {clock}_sample @(posedge {clock});")
        add("    default input #1step;")
        add("    input " + ",\n          ".join(sampled) + ";")
        add("  endclocking")
        add("")
    add("  // counts")
    add(f"  localparam int PORTS = {len(outputs)};")
    add("")
    add("  longint clock_cycles = 0;")
    add("  longint ring_cycles  = 0;")
    add("  longint port_samples = 0;")
    add("")
    add("  // count line")
    add("  function automatic void report_counts(input string verdict);")
    add(f"    $display(\"{COUNT_MARK} %0d clk cycles, %0d ring_clk cycles, %0d port samples of %0d outputs: %s\",")
    add("             clock_cycles, ring_cycles, port_samples, PORTS, verdict);")
    add("  endfunction")
    add("")
    add("  // Cycles counted as the bench counts them: clk cycle N ends at the")
    add("  // rising edge N + 1.")
    add("  function automatic void mismatch(input string port, input string edge_name, input longint edge_number,")
    add("                                   input string release_value, input string grade_value);")
    add(f"    $display(\"{FAIL_MARK} port %s differs at clk cycle %0d ({RELEASE_NAME} %s, {GRADE_NAME} %s)\",")
    add("             port, clock_cycles, release_value, grade_value);")
    add("    $display(\"lockstep: sampled just before %s rising edge %0d at %0.3f ns, in ring_clk cycle %0d\",")
    add("             edge_name, edge_number, $realtime / 1ns, ring_cycles);")
    add("    report_counts(\"stopped at the first difference\");")
    add("    $fatal(1, \"lockstep: outputs differ\");")
    add("  endfunction")
    add("")
    for clock in CLOCKS:
        counter = "clock_cycles" if clock == "clk" else "ring_cycles"
        add(f"  // every output before {clock} rises")
        add(f"  always @({clock}_sample) begin")
        for _, _, name in outputs:
            release_value = f"{clock}_sample.{RELEASE_PREFIX}{name}"
            grade_value = f"{clock}_sample.{GRADE_PREFIX}{name}"
            add(f"    if ({release_value} !== {grade_value}) begin")
            add(f"      mismatch(\"{name}\", \"{clock}\", {counter} + 1, $sformatf(\"'h%h\", {release_value}),")
            add(f"               $sformatf(\"'h%h\", {grade_value}));")
            add("    end")
        add(f"    {counter}++;")
        add("    port_samples += PORTS;")
        add("  end")
        add("")
    add("  // counts at the end")
    add("  final begin")
    add("    report_counts(\"all equal\");")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


def top_file(files, label):
    found = [path for path in files if TOP in declared_modules(path)]
    if len(found) != 1:
        raise LockstepError(f"{len(found)} files of the {label} list declare {TOP}")
    return found[0]


def generate(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.release + arguments.grade + arguments.models + arguments.bench:
        if not Path(path).is_file():
            raise LockstepError(f"missing source {path}")

    # same header in both copies
    release_header = top_header(top_file(arguments.release, RELEASE_NAME))
    grade_header = top_header(top_file(arguments.grade, GRADE_NAME))
    if release_header != grade_header:
        raise LockstepError(f"the two copies of {TOP} differ in parameters or ports: "
                            f"{RELEASE_NAME} {release_header}, {GRADE_NAME} {grade_header}")
    parameters, ports = grade_header

    release_files, release_modules, release_instances = write_copy(arguments.release, RELEASE_PREFIX, out / "release")
    grade_files, grade_modules, grade_instances = write_copy(arguments.grade, GRADE_PREFIX, out / "grade")
    wrapper = out / f"{TOP}.sv"
    wrapper.write_text(wrapper_text(parameters, ports))

    # file list of the build
    sources = [wrapper] + release_files + grade_files + [Path(path) for path in arguments.models + arguments.bench]
    (out / "sources.f").write_text("".join(f"{Path(path).absolute()}\n" for path in sources))
    outputs = [name for direction, _, name in ports if direction == "output"]
    # files changed by the grade
    release_texts = {Path(path).name: Path(path).read_text() for path in arguments.release}
    grade_texts = {Path(path).name: Path(path).read_text() for path in arguments.grade}
    changed = sorted(name for name in release_texts.keys() | grade_texts.keys()
                     if release_texts.get(name) != grade_texts.get(name))
    print(f"lockstep sources: {RELEASE_NAME} {release_modules} modules, {release_instances} instances renamed; "
          f"{GRADE_NAME} {grade_modules} modules, {grade_instances} instances renamed")
    print(f"lockstep wrapper: {len(ports)} ports, {len(parameters)} parameters, "
          f"{len(outputs)} outputs compared ({' '.join(outputs)})")
    print(f"lockstep RTL: the grade differs from {RELEASE_NAME} in "
          f"{', '.join(changed) if changed else 'no file (the same RTL twice)'}")
    return 0


# ============================================================================
# Bench runs
# ============================================================================

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# one bench run, logged
def run_one(binary, plusargs, folder, logs, timeout):
    log = logs / f"{run_name(plusargs)}.log"
    words = [str(binary)] + plusargs.split()
    start = time.monotonic()
    try:
        result = subprocess.run(words, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
        status, text, problem = result.returncode, result.stdout, None
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or b""
        text = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        status, problem = -1, f"timed out after {timeout} s"
    except OSError as error:
        status, text, problem = -1, "", f"can't start the bench: {error}"
    wall = time.monotonic() - start
    log.write_text(" ".join(shlex.quote(word) for word in words) + "\n" + text + (problem + "\n" if problem else ""))
    return status, text, problem, wall, log


def first_line(text, mark):
    return next((line.strip() for line in text.splitlines() if mark in line), None)


# A run also needs the wrapper's count line, so that a build without the
# comparison can't pass.
def pass_verdict(status, text, problem):
    if problem:
        return problem
    failure = first_line(text, "BENCH FAIL")
    if failure:
        return failure
    if status != 0:
        return f"exit {status}"
    if "BENCH PASS" not in [line.strip() for line in text.splitlines()]:
        return "no BENCH PASS line"
    counts = first_line(text, COUNT_MARK)
    if counts is None or not counts.endswith("all equal"):
        return "no lockstep count line"
    if re.search(r" 0 clk cycles| 0 ring_clk cycles| 0 port samples", counts):
        return f"nothing compared: {counts}"
    return "pass"


# verdict of the fault check
def fault_verdict(status, text, problem):
    if problem:
        return problem
    failure = first_line(text, "BENCH FAIL")
    if failure is None:
        return "no BENCH FAIL: the difference went unseen"
    if not failure.startswith(FAIL_MARK):
        return f"the bench failed before the comparison did: {failure}"
    if status == 0:
        return "the run failed the comparison but exited 0"
    return "seen"


def run(arguments):
    binary = Path(arguments.binary).resolve()
    folder = Path(arguments.folder).resolve()
    logs = folder / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    if not binary.is_file():
        print(f"lockstep: no bench binary {binary}")
        return 1
    runs = [" ".join(plusargs.split(",")) for plusargs in arguments.runs]
    if not runs:
        print("lockstep: no runs given")
        return 1
    verdict = fault_verdict if arguments.expect_difference else pass_verdict
    wanted = "seen" if arguments.expect_difference else "pass"

    # at most --jobs runs at a time
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, binary, plusargs, folder, logs, arguments.timeout) for plusargs in runs]
        results = [future.result() for future in futures]

    # one result a run
    passed = 0
    name_width = max(len(plusargs) for plusargs in runs)
    for plusargs, (status, text, problem, wall, log) in zip(runs, results):
        result = verdict(status, text, problem)
        counts = first_line(text, COUNT_MARK) or "no count line"
        counts = counts.replace(COUNT_MARK + " ", "")
        if result == wanted:
            passed += 1
        if arguments.expect_difference:
            seen = first_line(text, FAIL_MARK)
            where = first_line(text, "lockstep: sampled")
            print(f"{plusargs:<{name_width}}  {'difference seen' if result == wanted else 'FAIL'}  {wall:7.1f} s")
            for line in (seen, where):
                if line:
                    print(f"  {line}")
            print(f"  {counts}")
            if result != wanted:
                print(f"  {result} (log {log})")
        else:
            label = "BENCH PASS" if result == wanted else "FAIL"
            print(f"{plusargs:<{name_width}}  {label:<10}  {wall:7.1f} s  {counts}")
            if result != wanted:
                print(f"  {result} (log {log})")
    total = time.monotonic() - start
    if arguments.expect_difference:
        print(f"lockstep fault: difference seen in {passed} of {len(runs)} runs, {total:.1f} s")
    else:
        print(f"lockstep: {passed} of {len(runs)} runs passed with every output equal, {total:.1f} s")
    return 0 if passed == len(runs) else 1


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="lockstep run of two RTL copies on the bench")
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("generate", help="renamed copies and the wrapper")
    sources.add_argument("--release", nargs="+", required=True, help=f"RTL files of {RELEASE_NAME}")
    sources.add_argument("--grade", nargs="+", required=True, help="RTL files of the grade")
    sources.add_argument("--models", nargs="*", default=[], help="models that both copies instantiate")
    sources.add_argument("--bench", nargs="+", required=True, help="bench files")
    sources.add_argument("--out", required=True)

    runs = commands.add_parser("run", help="bench runs of the lockstep build")
    runs.add_argument("--binary", required=True)
    runs.add_argument("--folder", required=True, help="working folder, with tests/cases in it")
    runs.add_argument("--runs", nargs="+", required=True, help="plusargs of a run, joined with commas")
    runs.add_argument("--jobs", type=int, default=3)
    runs.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    runs.add_argument("--expect-difference", action="store_true",
                      help="pass only when every run stops on the lockstep message")

    arguments = parser.parse_args()
    try:
        return generate(arguments) if arguments.command == "generate" else run(arguments)
    except LockstepError as error:
        print(f"lockstep: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
