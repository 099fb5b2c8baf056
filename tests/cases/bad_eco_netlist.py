#!/usr/bin/env python3
"""Bad B1 netlists for the gate count and the spare check, made from a good one: one cell added, one spare
cell gone, or every spare taken off its tie net."""
import os
import re
import sys

SPARE_DECLARATION = re.compile(r"^\s*\w+_ASAP7_75t_\w+\s+(spare_\d+_\d+_\d+_\w+)\s*\(", re.M)


def extra_cell(text):
    """Adds a buffer that no spare provides, on the first group's tie net."""
    end = text.rfind("endmodule")
    if end < 0:
        raise SystemExit("no endmodule in the netlist")
    print("bad_eco_netlist: buffer extra_buffer added")
    return text[:end] + " BUFx2_ASAP7_75t_L extra_buffer (.A(spare_0_low));\n" + text[end:]


def spare_renamed(text):
    """Renames the first spare cell, so that it reads as removed and a new cell as added."""
    match = SPARE_DECLARATION.search(text)
    if not match:
        raise SystemExit("no spare cell in the netlist")
    renamed = "renamed_" + match.group(1)[len("spare_"):]
    print(f"bad_eco_netlist: {match.group(1)} renamed {renamed}")
    return text[:match.start(1)] + renamed + text[match.end(1):]


def spares_spent(text):
    """Renames every tie net, so that every spare reads as used."""
    text, count = re.subn(r"\bspare_(\d+)_low\b", r"spare_\1_spent", text)
    if count == 0:
        raise SystemExit("no spare tie net in the netlist")
    print(f"bad_eco_netlist: {count} connections to the spare tie nets renamed")
    return text


def main():
    kinds = {"extra-cell": extra_cell, "spare-renamed": spare_renamed, "spares-spent": spares_spent}
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        raise SystemExit(f"usage: bad_eco_netlist.py {'|'.join(kinds)} B1.v BAD.v")
    with open(sys.argv[2]) as source:
        text = source.read()
    text = kinds[sys.argv[1]](text)
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[3])), exist_ok=True)
    with open(sys.argv[3], "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
