#!/usr/bin/env python3
"""Bench runs for the cases that catch known faults, on the design and on copies with each fault put back."""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from checklib import CannotRun, rtl_file_list, run, simulator_command  # noqa: E402

LITE_PROBE = "tests/unit/clocks/lite_clock_tb.sv"

# case, the fault that its runs must catch, bench top, probe, runs
CASES = (
    ("lite_clock", "lite_gate_reset.patch", "lite_clock_tb", LITE_PROBE, ("reset_lite", "reset_core")),
    ("block_scaling", "lane_shift_carried.patch", "vdsp_tile_tb", None, ("fft",)),
    ("chain_of_three", "chain_producer_chained.patch", "vdsp_tile_tb", None, ("chain",)),
    ("read_room", "read_without_room.patch", "vdsp_tile_tb", None, ("chain", "streams")),
    ("held_consumer", "link_any_consumer.patch", "vdsp_tile_tb", None, ("chain",)),
    ("linked_stream_in", "stream_in_linked_twiddle.patch", "vdsp_tile_tb", None, ("chain",)),
    ("reset_lanes", "lane_check_past.patch", "vdsp_tile_tb", None, ("reset_core",)),
)


def bench_passed(code, text):
    if code != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
        return False
    if re.search(r"^(%Error|Error|\[error\]|ERROR)", text, re.M | re.I):
        return False
    probe = re.search(r"^LITE_CLOCK edges (\d+) pulses (\d+) in_reset (\d+) stray (\d+) missing (\d+)", text, re.M)
    if "LITE_CLOCK" in text and not probe:
        raise CannotRun("unreadable LITE_CLOCK line")
    if probe:
        _, pulses, in_reset, stray, missing = (int(value) for value in probe.groups())
        return pulses > 0 and in_reset > 0 and stray == 0 and missing == 0
    return True


def run_case(root, work, simulator, top, probe, runs, timeout):
    extra = [os.path.join(root, probe)] if probe else []
    files = rtl_file_list(root, os.path.join(work, "files.f"), extra)
    outcomes = []
    for test in runs:
        command = simulator_command(simulator, files, top) + f" +test={test}"
        code, text = run(command, os.path.join(work, f"{test}.log"), timeout, cwd=root)
        if top == "lite_clock_tb" and "BENCH PASS" in text and "LITE_CLOCK" not in text:
            raise CannotRun(f"run {test} printed no LITE_CLOCK line")
        outcomes.append(bench_passed(code, text))
    return outcomes


def broken_copy(work, patch):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "tests", "unit"))
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(work, folder))
    for folder in ("models", "cases"):
        shutil.copytree(os.path.join(ROOT, "tests", folder), os.path.join(work, "tests", folder))
    shutil.copytree(os.path.join(ROOT, "tests", "unit", "clocks"), os.path.join(work, "tests", "unit", "clocks"))
    with open(os.path.join(ROOT, "tests", "cases", patch)) as source:
        applied = subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=source)
    if applied.returncode != 0:
        raise CannotRun(f"{patch} does not apply")
    return work


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("RTL_SIM"), help="command with {files} and {top} in it")
    parser.add_argument("--work", default="build/review")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    status = 0
    try:
        for name, patch, top, probe, runs in CASES:
            design = run_case(ROOT, os.path.join(work, name, "design"), arguments.simulator, top, probe, runs,
                              arguments.timeout)
            copy = broken_copy(os.path.join(work, name, "broken"), patch)
            broken = run_case(copy, os.path.join(copy, "runs"), arguments.simulator, top, probe, runs, arguments.timeout)
            caught = not all(broken)
            print(f"REVIEW {name} design {'PASS' if all(design) else 'FAIL'}, {patch} {'caught' if caught else 'MISSED'}")
            if not all(design) or not caught:
                status = 1
    except CannotRun as reason:
        print(f"REVIEW cannot run: {reason}")
        return 2
    print(f"REVIEW {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
