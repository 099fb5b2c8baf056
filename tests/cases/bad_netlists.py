#!/usr/bin/env python3
"""Bad netlists for the own checks, made from a good one: a broken scan chain, or the unit clock gates held open."""
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_scan import trace  # noqa: E402
from netlist import Netlist, asap7_outputs  # noqa: E402

BROKEN_CHAIN = 7


def broken_chain(text, netlist):
    """Ties the scan input of the middle flop of one chain low."""
    flops, _, fault = trace(netlist, BROKEN_CHAIN)
    if fault:
        raise SystemExit(f"chain {BROKEN_CHAIN} is already broken: {fault}")
    victim = flops[len(flops) // 2]
    pattern = re.compile(rf"(\b\\?{re.escape(victim)}\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise SystemExit(f"cannot find the scan input of {victim}")
    print(f"bad_netlists: chain {BROKEN_CHAIN} cut at {victim}, flop {len(flops) // 2 + 1} of {len(flops)}")
    return text


def gates_open(text, netlist):
    """Holds the root clock gate of every unit open, as if no unit were ever idle."""
    opened = 0

    def hold_open(match):
        nonlocal opened
        if not match.group(2).lstrip("\\").startswith("u_gate_"):
            return match.group(0)
        opened += 1
        return match.group(1) + "1'b1" + match.group(4)

    text = re.sub(r"(ICGx\w+_ASAP7_75t_\w+\s+(\S+)\s*\([^;]*?\.ENA\()([^()]*)(\))", hold_open, text, flags=re.S)
    if opened == 0:
        raise SystemExit("no clock gate found")
    print(f"bad_netlists: {opened} unit clock gates held open")
    return text


def main():
    kinds = {"broken-chain": broken_chain, "gates-open": gates_open}
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        raise SystemExit(f"usage: bad_netlists.py {'|'.join(kinds)} GOOD.v BAD.v")
    netlist = Netlist(sys.argv[2])
    netlist.connect(asap7_outputs)
    with open(sys.argv[2]) as source:
        text = source.read()
    text = kinds[sys.argv[1]](text, netlist)
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[3])), exist_ok=True)
    with open(sys.argv[3], "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
