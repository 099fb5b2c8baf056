#!/usr/bin/env python3
"""Idle power against the sustained workload's, standard cells only, from gate-level activity on the layout."""
import argparse
import glob
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CannotRun, guarded, need, result, run, simulator_command  # noqa: E402
from netlist import Netlist, asap7_outputs  # noqa: E402

NAME = "idle_power"
SHARE = 0.15
LIMIT = f"<={100 * SHARE:.0f}%"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ("workload", "idle")
# the window opens after both resets and the first register accesses, at 200 ns
WINDOW_START_PS = 200000
SCOPE = "vdsp_tile_tb/dut"
# judged at the typical corner of sign-off's workload power, and shown at the slow one, whose leakage is higher
JUDGED = "TT"
PROCESSES = ("TT", "SS")


def libraries(process, folder):
    """Liberty files of one process corner, unpacked once into folder since packed ones read slowly."""
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = glob.glob(os.path.join(source, f"asap7sc7p5t_{group}_{vt}_{process}_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotRun(f"no single {group} {vt} {process} library under {source}")
            path = found[0]
            if path.endswith(".gz"):
                unpacked = os.path.join(folder, os.path.basename(path)[:-3])
                if not os.path.exists(unpacked):
                    with gzip.open(path, "rb") as packed, open(unpacked + ".part", "wb") as plain:
                        shutil.copyfileobj(packed, plain)
                    os.rename(unpacked + ".part", unpacked)
                path = unpacked
            paths.append(path)
    macro = os.path.join(source, "fakeram7_256x32.lib")
    need(macro)
    return paths + [macro]


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_activity(saif, netlist, output):
    """Rewrites the simulator's net activity of a flat netlist as activity on every pin of each net, since
    the timer takes activity by pin and finds no pin under a net name of the flat top."""
    with open(saif) as text:
        content = text.read()
    header = content[:content.index("(INSTANCE")]
    match = re.search(r"\(INSTANCE\s+dut\s*\(NET\s*(.*?)\n\)\s*\n", content, re.S)
    if not match:
        raise CannotRun(f"{saif} has no net activity under the scope dut")
    by_pin = {}
    ports = []
    nets = 0
    for line in match.group(1).splitlines():
        entry = re.match(r"\s*\((\S+)\s+(.*)\)\s*$", line)
        if not entry:
            continue
        net = entry.group(1).replace("\\", "")
        durations = entry.group(2)
        nets += 1
        if net in netlist.ports or re.sub(r"\[\d+\]$", "", net) in netlist.ports:
            ports.append(f"({escape(net)} {durations})")
        for inst, pin in netlist.loads.get(net, []) + ([netlist.drivers[net]] if net in netlist.drivers else []):
            if inst == "assign":
                continue
            by_pin.setdefault(inst, []).append(f"({escape(pin)} {durations})")
    with open(output, "w") as text:
        text.write(header)
        text.write("(INSTANCE vdsp_tile_tb\n(INSTANCE dut\n(NET\n" + "\n".join(ports) + "\n)\n")
        for inst, pins in by_pin.items():
            text.write(f"(INSTANCE {escape(inst)}\n(NET\n" + "\n".join(pins) + "\n)\n)\n")
        text.write(")\n)\n)\n")
    return nets, sum(len(pins) for pins in by_pin.values())


def power_rows(text):
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            raise CannotRun(f"no {group} row in the power report")
        rows[group] = [float(value) for value in row.groups()]
    return rows


def check(arguments):
    need(arguments.netlist, arguments.layout, arguments.sdc, *arguments.model)
    if arguments.spef:
        need(arguments.spef)
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    netlist.connect(asap7_outputs)
    pins_total = sum(len(pins) for pins in netlist.pins.values())

    files = os.path.join(folder, "files.f")
    with open(files, "w") as listing:
        for path in [*arguments.model, arguments.netlist, os.path.join(ROOT, "tb", "vdsp_tile_tb.sv")]:
            listing.write(os.path.abspath(path) + "\n")

    activity = {}
    for test in RUNS:
        raw = os.path.join(folder, f"{test}.saif")
        command = simulator_command(arguments.simulator, files, "vdsp_tile_tb", activity=raw,
                                    scope="vdsp_tile_tb.dut", start=WINDOW_START_PS) + f" +test={test}"
        code, text = run(command, os.path.join(folder, f"{test}.log"), arguments.timeout, cwd=ROOT)
        if code != 0 or "BENCH PASS" not in text:
            raise CannotRun(f"the gate-level {test} run did not pass its bench (exit {code}), see {folder}/{test}.log")
        cycles = re.search(r"(\d+) cycles$", text, re.M).group(1)
        activity[test] = os.path.join(folder, f"{test}.pins.saif")
        nets, pins = pin_activity(raw, netlist, activity[test])
        print(f"{test}: bench passes, {cycles} cycles, {nets} nets and {pins} pins with activity")

    jobs = {}
    for process in PROCESSES:
        library_list = " ".join(libraries(process, arguments.libraries))
        for test in RUNS:
            environment = dict(os.environ, POWER_LIBS=library_list, POWER_DEF=os.path.abspath(arguments.layout),
                               POWER_SDC=os.path.abspath(arguments.sdc),
                               POWER_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                               POWER_SCOPE=SCOPE, POWER_SAIF=activity[test])
            log = os.path.join(folder, f"power_{process}_{test}.log")
            jobs[(process, test)] = (arguments.timer + [os.path.join(ROOT, "scripts", "power.tcl")], log, environment)

    # one timer run per corner and activity, side by side
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {key: pool.submit(run, command, log, arguments.timeout, ROOT, environment)
                   for key, (command, log, environment) in jobs.items()}
        outcomes = {key: future.result() for key, future in futures.items()}

    shares = {}
    for process in PROCESSES:
        standard = {}
        for test in RUNS:
            code, text = outcomes[(process, test)]
            log = jobs[(process, test)][1]
            if code != 0:
                raise CannotRun(f"the power run ended with {code}, see {log}")
            annotated = re.search(r"^saif\s+(\d+)", text, re.M)
            if not annotated or int(annotated.group(1)) < 0.9 * pins_total:
                raise CannotRun(f"activity on {annotated.group(1) if annotated else 0} of {pins_total} pins, see {log}")
            rows = power_rows(text)
            standard[test] = rows["Total"][3] - rows["Macro"][3]
            print(f"{process} {test}: standard cells {1e3 * standard[test]:.3f} mW (sequential "
                  f"{1e3 * rows['Sequential'][3]:.3f}, combinational {1e3 * rows['Combinational'][3]:.3f}, clock "
                  f"{1e3 * rows['Clock'][3]:.3f}, leakage {1e3 * (rows['Total'][2] - rows['Macro'][2]):.3f}), "
                  f"macros {1e3 * rows['Macro'][3]:.3f} mW left out")
        shares[process] = standard["idle"] / standard["workload"]
        print(f"{process}: idle is {100 * shares[process]:.1f} % of the workload's standard-cell power")
    return result(NAME, shares[JUDGED] <= SHARE, f"{100 * shares[JUDGED]:.1f}%", LIMIT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("layout", help="DEF of the same netlist")
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated from the placement")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "vdsp_tile.func.sdc"))
    parser.add_argument("--model", action="append", default=[], help="cell and macro models, in order")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_ACTIVITY"),
                        help="command with {files}, {top}, {activity}, {scope} and {start} in it")
    parser.add_argument("--timer", nargs="+", default=["openroad", "-no_init", "-exit"])
    parser.add_argument("--libraries", default="build/checks/lib", help="folder for unpacked Liberty files")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--threads", type=int, default=4, help="timer runs side by side")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.libraries, exist_ok=True)
    arguments.libraries = os.path.abspath(arguments.libraries)
    guarded(NAME, LIMIT, lambda: check(arguments))


if __name__ == "__main__":
    main()
