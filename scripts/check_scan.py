#!/usr/bin/env python3
"""Scan shift simulation of a netlist through all sixteen chains, with the chain order read from the netlist."""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CannotRun, guarded, need, result, run, simulator_command  # noqa: E402
from netlist import Netlist, asap7_outputs  # noqa: E402

NAME = "scan_shift"
CHAINS = 16
SPREAD = 0.10
LIMIT = f"chains={CHAINS},spread<={100 * SPREAD:.0f}%"
PERIOD_NS = 10.0
TAIL = 96
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

BENCH = """module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = {cycles};

{declarations}
  logic [15:0] pattern [CYCLES];

  vdsp_tile dut (
{connections}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
{ties}
    clk = 0;
    scan_en = 1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #({half}) clk = 1;
      #({half}) clk = 0;
      $display("SHIFT %0d %b", cycle + 1, scan_out);
    end
    $finish;
  end

endmodule
"""


def next_stop(netlist, net, target):
    """The next flop on a chain, or the scan output, through buffers and inverters, with the inversions."""
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop(0)
        if current is None or current in seen:
            continue
        seen.add(current)
        if current == target:
            return "end", parity
        loads = netlist.loads.get(current, [])
        for inst, pin in loads:
            if pin == "SI" and netlist.cells[inst].startswith("SDF"):
                return inst, parity
        for inst, pin in loads:
            cell = netlist.cells.get(inst, "")
            if inst == "assign":
                queue.append((pin, parity))
            elif pin == "A" and PASS_THROUGH.match(cell):
                queue.append((netlist.pins[inst].get("Y"), parity))
            elif pin == "A" and INVERTER.match(cell):
                queue.append((netlist.pins[inst].get("Y"), parity ^ 1))
    return None, parity


def trace(netlist, chain):
    """Flops of one chain in shift order, the inversion from scan_in to scan_out, and a fault if it is broken."""
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    while len(flops) <= len(netlist.cells):
        stop, parity = next_stop(netlist, net, target)
        inversions ^= parity
        if stop == "end":
            return flops, inversions, None
        if stop is None:
            return flops, inversions, f"stops at net {net} after {len(flops)} flops"
        if stop in flops:
            return flops, inversions, f"loops back to {stop} after {len(flops)} flops"
        flops.append(stop)
        inversions ^= 1
        net = netlist.pins[stop].get("QN")
    return flops, inversions, "does not end"


def write_bench(netlist, folder, cycles):
    declarations = []
    connections = []
    ties = []
    for name, (direction, width) in netlist.ports.items():
        declarations.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "scan_en", "scan_in"):
            value = "'1" if name in ("rst_n", "lite_rst_n") else "'0"
            ties.append(f"    {name} = {value};")
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as bench:
        bench.write(BENCH.format(cycles=cycles, declarations="\n".join(declarations),
                                 connections=",\n".join(connections), ties="\n".join(ties),
                                 half=PERIOD_NS / 2))


def measured_length(inputs, outputs, chain):
    """The delay and polarity at which a chain's output repeats its input, or None."""
    bits_in = [(word >> chain) & 1 for word in inputs]
    bits_out = [word[CHAINS - 1 - chain] for word in outputs]
    # the word shown after clock t + 1 left scan_in delay clocks before
    for delay in range(1, len(outputs) - TAIL // 2):
        for parity in (0, 1):
            if all(bits_out[t] == str(bits_in[t + 1 - delay] ^ parity) for t in range(delay - 1, len(outputs))):
                return delay, parity
    return None


def check(arguments):
    need(arguments.netlist, *arguments.model)
    netlist = Netlist(arguments.netlist)
    netlist.connect(asap7_outputs)
    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDF")}
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CannotRun("the netlist has no scan ports")

    traced = []
    on_chains = set()
    faults = []
    for chain in range(CHAINS):
        flops, parity, fault = trace(netlist, chain)
        traced.append((len(flops), parity))
        on_chains.update(flops)
        if fault:
            faults.append(f"chain {chain}: {fault}")
    off_chains = len(scan_flops - on_chains)
    if off_chains:
        faults.append(f"{off_chains} scan flops are on no chain")

    longest = max(max(length for length, _ in traced), len(scan_flops) // CHAINS)
    cycles = longest + longest // 5 + TAIL
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(2026)
    inputs = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.hex"), "w") as pattern:
        pattern.write("".join(f"{word:04x}\n" for word in inputs))
    write_bench(netlist, folder, cycles)
    with open(os.path.join(folder, "files.f"), "w") as files:
        for path in [*arguments.model, arguments.netlist]:
            files.write(os.path.abspath(path) + "\n")
        files.write(os.path.join(os.path.abspath(folder), "scan_shift_tb.sv") + "\n")

    command = simulator_command(arguments.simulator, "files.f", "scan_shift_tb")
    code, text = run(command, os.path.join(folder, "simulation.log"), arguments.timeout, cwd=folder)
    outputs = re.findall(r"^SHIFT \d+ ([01xzXZ]{16})\s*$", text, re.M)
    if code != 0 or len(outputs) != cycles:
        raise CannotRun(f"simulation ended with {code} after {len(outputs)} of {cycles} cycles")
    outputs = [word.lower() for word in outputs]

    lengths = []
    for chain in range(CHAINS):
        length, parity = traced[chain]
        found = measured_length(inputs, outputs, chain)
        state = "shifts"
        if found is None:
            state = "does not shift"
            faults.append(f"chain {chain}: scan_out[{chain}] does not repeat scan_in[{chain}]")
        elif found != (length, parity):
            state = f"shifts after {found[0]} cycles, inverted {found[1]}"
            faults.append(f"chain {chain}: netlist has {length} flops, inverted {parity}, simulation {state}")
        print(f"chain {chain:2d}: {length} flops, inverted {parity}, {state}")
        lengths.append(length)

    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    print(f"chains {min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {len(scan_flops)} scan flops, "
          f"spread {100 * spread:.1f} %")
    if spread > SPREAD:
        faults.append(f"chain lengths differ by {100 * spread:.1f} %")
    for fault in faults:
        print(f"FAIL {fault}")
    broken = {int(match) for match in re.findall(r"^chain (\d+):", "\n".join(faults), re.M)}
    figure = f"chains={CHAINS - len(broken)},flops={min(lengths)}-{max(lengths)},spread={100 * spread:.1f}%"
    return result(NAME, not faults, figure, LIMIT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models, in order")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"),
                        help="command with {files} and {top} in it")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    guarded(NAME, LIMIT, lambda: check(arguments))


if __name__ == "__main__":
    main()
