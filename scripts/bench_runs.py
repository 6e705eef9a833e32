#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : testbench runs in a given simulator, counted
# ============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CYCLES = re.compile(r"^FIGURE cycles (\d+)\s*$", re.M)


# ============================================================================
# Run list
# ============================================================================

def run_list(design, tests, seed):
    if tests is not None:
        return [f"+test={test} +seed={seed}" for test in tests]
    return list(design["bench"]["plusargs"])


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# ============================================================================
# One run
# ============================================================================

def verdict(status, text):
    """A run passes when its last line is BENCH PASS, with no BENCH FAIL
    and exit 0, as the sign-off bench check reads a run."""
    lines = text.rstrip().splitlines()
    if status != 0:
        return f"exit {status}"
    if "BENCH FAIL" in text:
        failure = next(line for line in lines if "BENCH FAIL" in line)
        return failure.strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return "pass"


def run_one(command, plusargs, log, timeout):
    words = command + plusargs
    start = time.monotonic()
    problem = None
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        status, text = result.returncode, result.stdout
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or ""
        text = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        status, problem = -1, f"timed out after {timeout} s"
    except OSError as error:
        status, text, problem = -1, "", f"cannot start the simulator: {error}"
    wall = time.monotonic() - start
    log.write_text(" ".join(shlex.quote(word) for word in words) + "\n" + text + (problem + "\n" if problem else ""))

    found = CYCLES.findall(text)
    cycles = found[-1] if found else "n/a"
    return problem or verdict(status, text), cycles, wall


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="testbench runs in a given simulator")
    parser.add_argument("--simulator", required=True, help="command line before the sources")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tests", nargs="*", help="test names instead of the design's runs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the runs given by --tests")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = run_list(design, args.tests, args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.simulator) + args.sources

    rows = []
    for plusargs in runs:
        name = run_name(plusargs)
        words = plusargs.split() + [f"+period_ns={period}"]
        result, cycles, wall = run_one(command, words, out / f"{name}.log", args.timeout)
        rows.append((name, result, cycles, wall))
        print(f"{name:<28} {'pass' if result == 'pass' else 'FAIL':<5} {cycles:>8} cycles {wall:8.1f} s"
              f"{'' if result == 'pass' else '  ' + result}", flush=True)

    # An empty list is a failure, so the count is checked against the list.
    passed = sum(1 for row in rows if row[1] == "pass")
    with (out / "runs.txt").open("w") as table:
        table.write(f"{'run':<28} {'result':<6} {'cycles':>8} {'wall_s':>8}\n")
        for name, result, cycles, wall in rows:
            table.write(f"{name:<28} {'pass' if result == 'pass' else 'FAIL':<6} {cycles:>8} {wall:8.1f}\n")
    print(f"{passed} of {len(runs)} runs passed")
    return 0 if runs and passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
