#!/usr/bin/env python3
"""Idle power against the sustained workload's, standard cells only, from gate-level activity on the layout."""
import argparse
import csv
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
from unit_cells import unit_of  # noqa: E402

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

# breakdown groups, in the order shown, and the clock branches under the root
GROUPS = ("clock tree", "leaf gates", "registers", "logic", "repair", "spare cells", "physical")
ROOT_GATE = re.compile(r"(u_gate_\w+|u_lite_gate)\.u_icg$")
SPINE = "sram spine"
BRANCHES = ("root", "u_gate_lanes", "u_gate_addsub", "u_gate_cordic", "u_gate_codegen", "u_gate_sin", "u_gate_sout",
            "u_gate_xbar", SPINE, "u_lite_gate")
REPAIR = ((re.compile(r"hold\d+$"), "hold buffers"), (re.compile(r"rebuffer\d+$"), "repair buffers"),
          (re.compile(r"remap\d+$"), "rebuilt gates"), (re.compile(r"(input|output)\d+$"), "port buffers"),
          (re.compile(r"(load_slew|scan_out_buffer_)\d+$"), "slew and scan buffers"))
POWER = re.compile(r"-?\d+(\.\d+)?(e[-+]\d+)?$")
# a row is named as running at idle when it keeps half of its workload's dynamic power and over 0.1 % of the
# workload figure
RUNNING = 0.5


def libraries(process, folder, macro):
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
    macro_library = os.path.join(source, f"{macro}.lib")
    need(macro_library)
    return paths + [macro_library]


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


def flop(cell):
    return cell.startswith(("SDF", "DFF"))


def roles(netlist):
    """Group and item of every instance. Clock cells and registers take the branch that clocks them, traced from
    the clk port through buffers and gates, and the rest go by unit or by kind."""
    found = {}
    seen = set()
    pending = [("clk", "root", False)]
    while pending:
        net, branch, gated = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                pending.append((pin, branch, gated))
                continue
            cell = netlist.cells[name]
            if cell.startswith("ICG") and pin == "CLK":
                head = ROOT_GATE.match(name)
                if head:
                    found[name] = ("clock tree", head.group(1))
                    pending.append((netlist.pins[name].get("GCLK"), head.group(1), False))
                else:
                    found[name] = ("leaf gates", branch)
                    pending.append((netlist.pins[name].get("GCLK"), branch, True))
            elif cell.startswith(("BUF", "INV")) and pin == "A":
                below = SPINE if name.startswith("macro_clock_") else branch
                found[name] = ("clock tree", below)
                pending.append((netlist.pins[name].get("Y"), below, gated))
            elif flop(cell) and pin == "CLK":
                if name.startswith("spare_"):
                    found[name] = ("registers", f"{branch}, spare flops")
                else:
                    found[name] = ("registers", f"{branch}, {'behind leaf gates' if gated else 'direct'}")
            elif cell.startswith("fakeram"):
                found[name] = ("macros", "SRAMs")
            else:
                found[name] = ("clock tree", f"{branch}, other loads")

    # root buffers that lead to spare flops alone are shown apart, since nothing else keeps them running
    def spare_only(name):
        loads = netlist.loads.get(netlist.pins[name].get("Y"), [])
        return bool(loads) and all((load.startswith("spare_") and flop(netlist.cells[load]))
                                   or (found.get(load) == ("clock tree", "root") and spare_only(load))
                                   for load, _ in loads)

    spare_tree = [name for name, role in found.items() if role == ("clock tree", "root") and spare_only(name)]
    for name in spare_tree:
        found[name] = ("clock tree", "root, spare flops only")

    for name, cell in netlist.cells.items():
        if name in found:
            continue
        if cell.startswith("fakeram"):
            found[name] = ("macros", "SRAMs")
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            found[name] = ("physical", re.match(r"[A-Z]+", cell).group(0).lower())
        elif name.startswith("spare_"):
            found[name] = ("spare cells", "flops" if flop(cell) else "gates")
        elif flop(cell):
            found[name] = ("registers", "not on the clock")
        elif cell.startswith("ICG"):
            found[name] = ("leaf gates", "not on the clock")
        else:
            repair = [item for pattern, item in REPAIR if pattern.match(name)]
            found[name] = ("repair", repair[0]) if repair else ("logic", unit_of(name))
    return found


def instance_power(path, found, total):
    """Internal, switching, leakage and total power of each instance in the timer's table, which must cover the
    netlist and add up to the report's total."""
    if not os.path.exists(path):
        raise CannotRun(f"no instance table {path}")
    table = {}
    with open(path) as text:
        for line in text:
            fields = line.split(None, 4)
            if len(fields) == 5 and all(POWER.match(value) for value in fields[:4]):
                table[re.sub(r"\\(.)", r"\1", fields[4].strip())] = [float(value) for value in fields[:4]]
    strangers = [name for name in table if name not in found]
    if strangers:
        raise CannotRun(f"{len(strangers)} instances of {path} are not in the netlist, {strangers[0]} first")
    missing = [name for name in found if name not in table]
    if missing:
        raise CannotRun(f"{len(missing)} instances of the netlist are not in {path}, {missing[0]} first")
    added = sum(values[3] for values in table.values())
    if abs(added - total) > 0.002 * total:
        raise CannotRun(f"the instances of {path} add up to {added:.6e} W, the report's total is {total:.6e} W")
    return table


def group_sums(table, found):
    """Cells, internal, switching, leakage and total power of each group and item."""
    sums = {}
    for name, values in table.items():
        entry = sums.setdefault(found[name], [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    return sums


def largest(table, found, key):
    """The three register buses or gate groups of one item with the most dynamic power, bit indices left out."""
    buses = {}
    for name, role in found.items():
        if role == key:
            bus = re.sub(r"\[\d+\]", "", name.split("$")[0])
            entry = buses.setdefault(bus, [0, 0.0])
            entry[0] += 1
            entry[1] += table[name][3] - table[name][2]
    ranked = sorted(buses.items(), key=lambda item: -item[1][1])[:3]
    return ", ".join(f"{bus} ({cells} {'cell' if cells == 1 else 'cells'}, {1e3 * power:.4f} mW)"
                     for bus, (cells, power) in ranked)


def item_order(key, idle):
    group, item = key
    branch = item.split(",")[0]
    place = BRANCHES.index(branch) if branch in BRANCHES else len(BRANCHES)
    if group in ("clock tree", "leaf gates", "registers"):
        return (GROUPS.index(group), place, item)
    return (GROUPS.index(group), -idle.get(key, [0, 0.0, 0.0, 0.0, 0.0])[4], item)


def report_breakdown(process, tables, found, output):
    """Prints one corner's breakdown against the workload's standard-cell power, adds its rows to the CSV and
    names the rows that keep running at idle."""
    sums = {test: group_sums(tables[test], found) for test in RUNS}
    idle, workload = sums["idle"], sums["workload"]
    empty = [0, 0.0, 0.0, 0.0, 0.0]
    keys = sorted((key for key in set(idle) | set(workload) if key[0] != "macros"),
                  key=lambda key: item_order(key, idle))
    reference = sum(workload[key][4] for key in keys if key in workload)
    print(f"{process} breakdown in mW, share of the workload's {1e3 * reference:.3f} mW of standard cells")
    print(f"  {'group':12s} {'item':34s} {'cells':>6s} {'idle':>8s} {'leakage':>8s} {'workload':>8s} {'share':>7s}")
    running = []
    for key in keys:
        cells, *values = idle.get(key, empty)
        compared = workload.get(key, empty)
        share = 100 * values[3] / reference
        print(f"  {key[0]:12s} {key[1]:34s} {cells:6d} {1e3 * values[3]:8.4f} {1e3 * values[2]:8.4f} "
              f"{1e3 * compared[4]:8.4f} {share:6.2f}%")
        output.writerow([process, key[0], key[1], cells] + [f"{1e3 * value:.6f}" for value in values + compared[1:]]
                        + [f"{share:.3f}"])
        dynamic = values[3] - values[2]
        if key[0] != "physical" and dynamic > RUNNING * (compared[4] - compared[3]) and dynamic > 0.001 * reference:
            running.append((dynamic, key))

    for test in ("idle", "workload"):
        figures = sums[test]
        present = [key for key in keys if key in figures]
        dynamic = {group: sum(figures[key][4] - figures[key][3] for key in present if key[0] == group)
                   for group in GROUPS}
        print(f"  {test}: standard cells {1e3 * sum(figures[key][4] for key in present):.3f} mW, leakage "
              f"{1e3 * sum(figures[key][3] for key in present):.3f}, dynamic "
              + ", ".join(f"{group} {1e3 * power:.3f}" for group, power in dynamic.items()))
    for dynamic, key in sorted(running, reverse=True):
        print(f"  running at idle: {key[0]} {key[1]}, {1e3 * dynamic:.4f} mW dynamic, "
              f"{100 * dynamic / reference:.2f}% of the workload figure")
        if key[0] != "clock tree" and "spare" not in key[1]:
            print(f"    most from {largest(tables['idle'], found, key)}")


def check(arguments):
    need(arguments.netlist, arguments.layout, arguments.sdc, *arguments.model)
    if arguments.spef:
        need(arguments.spef)
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    netlist.connect(asap7_outputs)
    pins_total = sum(len(pins) for pins in netlist.pins.values())
    found = roles(netlist)

    files = os.path.join(folder, "files.f")
    with open(files, "w") as listing:
        for path in [*arguments.model, arguments.netlist, os.path.join(ROOT, "tb", "vdsp_tile_tb.sv")]:
            listing.write(os.path.abspath(path) + "\n")

    activity = {}
    for test in RUNS:
        raw = os.path.join(folder, f"{test}.saif")
        command = simulator_command(arguments.simulator, files, "vdsp_tile_tb", activity=raw,
                                    scope="vdsp_tile_tb.dut", start=WINDOW_START_PS) + f" +test={test} {arguments.plusargs}"
        code, text = run(command, os.path.join(folder, f"{test}.log"), arguments.timeout, cwd=ROOT)
        if code != 0 or "BENCH PASS" not in text:
            raise CannotRun(f"the gate-level {test} run did not pass its bench (exit {code}), see {folder}/{test}.log")
        cycles = re.search(r"(\d+) cycles$", text, re.M).group(1)
        activity[test] = os.path.join(folder, f"{test}.pins.saif")
        nets, pins = pin_activity(raw, netlist, activity[test])
        print(f"{test}: bench passes, {cycles} cycles, {nets} nets and {pins} pins with activity")

    jobs = {}
    for process in PROCESSES:
        library_list = " ".join(libraries(process, arguments.libraries, arguments.macro))
        for test in RUNS:
            environment = dict(os.environ, POWER_LIBS=library_list, POWER_DEF=os.path.abspath(arguments.layout),
                               POWER_SDC=os.path.abspath(arguments.sdc),
                               POWER_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                               POWER_SCOPE=SCOPE, POWER_SAIF=activity[test], SRAM_MACRO=arguments.macro,
                               POWER_INSTANCES=os.path.join(folder, f"power_{process}_{test}.instances"))
            log = os.path.join(folder, f"power_{process}_{test}.log")
            jobs[(process, test)] = (arguments.timer + [os.path.join(ROOT, "scripts", "power.tcl")], log, environment)

    # one timer run per corner and activity, side by side
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = {key: pool.submit(run, command, log, arguments.timeout, ROOT, environment)
                   for key, (command, log, environment) in jobs.items()}
        outcomes = {key: future.result() for key, future in futures.items()}

    shares = {}
    tables = {}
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
            tables[(process, test)] = instance_power(jobs[(process, test)][2]["POWER_INSTANCES"], found,
                                                     rows["Total"][3])
            print(f"{process} {test}: standard cells {1e3 * standard[test]:.3f} mW (sequential "
                  f"{1e3 * rows['Sequential'][3]:.3f}, combinational {1e3 * rows['Combinational'][3]:.3f}, clock "
                  f"{1e3 * rows['Clock'][3]:.3f}, leakage {1e3 * (rows['Total'][2] - rows['Macro'][2]):.3f}), "
                  f"macros {1e3 * rows['Macro'][3]:.3f} mW left out")
        shares[process] = standard["idle"] / standard["workload"]
        print(f"{process}: idle is {100 * shares[process]:.1f} % of the workload's standard-cell power")

    # breakdown of both runs at both corners
    path = os.path.join(folder, "idle_breakdown.csv")
    with open(path, "w", newline="") as sheet:
        output = csv.writer(sheet)
        output.writerow(["corner", "group", "item", "cells"]
                        + [f"{test}_{part}_mw" for test in ("idle", "workload")
                           for part in ("internal", "switching", "leakage", "total")]
                        + ["idle_share_percent"])
        for process in PROCESSES:
            report_breakdown(process, {test: tables[(process, test)] for test in RUNS}, found, output)
    print(f"breakdown in {path}")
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
    parser.add_argument("--macro", default="fakeram7_256x32", help="the SRAM macro, whose LEF and Liberty are read")
    parser.add_argument("--timer", nargs="+", default=["openroad", "-no_init", "-exit"])
    parser.add_argument("--libraries", default="build/checks/lib", help="folder for unpacked Liberty files")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--threads", type=int, default=4, help="timer runs side by side")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plusargs", default="", help="more bench arguments, such as the stepping")
    arguments = parser.parse_args()
    os.makedirs(arguments.libraries, exist_ok=True)
    arguments.libraries = os.path.abspath(arguments.libraries)
    guarded(NAME, LIMIT, lambda: check(arguments))


if __name__ == "__main__":
    main()
