#!/usr/bin/env python3
"""Lane latency, from the first operand read to the first result write at the data-bank macro pins."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CannotRun, guarded, result, rtl_file_list, run, simulator_command  # noqa: E402

NAME = "lane_latency"
LIMIT_CYCLES = 15
LIMIT = f"<={LIMIT_CYCLES}cycles"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "tests", "unit", "latency", "lane_latency_tb.sv")
# radix-2 and radix-4 stages, element and dot products
RUNS = ("fft", "units")
# a dot product writes its one result after the last operand, so its first write measures the length
DOT_PRODUCT = 3


def check(arguments):
    folder = os.path.abspath(arguments.work)
    files = rtl_file_list(arguments.root, os.path.join(folder, "files.f"), [PROBE])
    longest = 0
    commands = 0
    faults = []
    for test in RUNS:
        command = simulator_command(arguments.simulator, files, "lane_latency_tb") + f" +test={test}"
        code, text = run(command, os.path.join(folder, f"{test}.log"), arguments.timeout, cwd=arguments.root)
        summary = re.search(r"^LANE_LATENCY commands (\d+) longest (\d+)", text, re.M)
        if not summary:
            raise CannotRun(f"run {test} gave no latency summary (exit {code})")
        measured = [(int(op), int(cycles)) for op, cycles in
                    re.findall(r"^LATENCY command \d+ op (\d+) .* (\d+) cycles$", text, re.M)]
        if len(measured) != int(summary.group(1)):
            raise CannotRun(f"run {test}: {len(measured)} latency lines for {summary.group(1)} commands")
        timed = [cycles for op, cycles in measured if op != DOT_PRODUCT]
        ops = sorted({op for op, _ in measured})
        print(f"run {test}: {len(measured)} lane-group commands, ops {ops}, "
              f"longest {max(timed, default=0)} cycles without the dot product")
        commands += len(timed)
        longest = max([longest] + timed)
        if code != 0 or "BENCH PASS" not in text:
            faults.append(f"run {test} did not pass its bench (exit {code})")
    if commands == 0:
        raise CannotRun("no lane-group command ran alone")
    for fault in faults:
        print(f"FAIL {fault}")
    return result(NAME, longest <= LIMIT_CYCLES and not faults, f"{longest}cycles", LIMIT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT, help="folder that holds rtl/, tb/ and tests/models/")
    parser.add_argument("--simulator", default=os.environ.get("RTL_SIM"), help="command with {files} and {top} in it")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    guarded(NAME, LIMIT, lambda: check(arguments))


if __name__ == "__main__":
    main()
