#!/usr/bin/env python3
"""Four-state run of the bench's idle test: no control output may be unknown after reset."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CannotRun, guarded, result, rtl_file_list, run, simulator_command  # noqa: E402

NAME = "xprop"
LIMIT = "unknown=0"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def check(arguments):
    folder = os.path.abspath(arguments.work)
    files = rtl_file_list(arguments.root, os.path.join(folder, "files.f"))
    command = simulator_command(arguments.simulator, files, "vdsp_tile_tb") + " +test=idle"
    code, text = run(command, os.path.join(folder, "idle.log"), arguments.timeout, cwd=arguments.root)
    if not re.search(r"^test idle", text, re.M):
        raise CannotRun(f"the bench did not start (exit {code})")
    unknown = re.findall(r"^ERROR at cycle \d+: .*unknown.*$", text, re.M)
    for line in unknown[:5]:
        print(line)
    passed = code == 0 and "BENCH PASS" in text and not unknown
    if not passed and not unknown:
        print(f"FAIL the idle run did not pass (exit {code}), see {folder}/idle.log")
    return result(NAME, passed, f"unknown={len(unknown)}", LIMIT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT, help="folder that holds rtl/, tb/ and tests/models/")
    parser.add_argument("--simulator", default=os.environ.get("RTL_SIM"), help="command with {files} and {top} in it")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    guarded(NAME, LIMIT, lambda: check(arguments))


if __name__ == "__main__":
    main()
