#!/usr/bin/env python3
"""Puts the routed touched nets of the change into the edited DEF, whose other nets keep the A0 wiring."""
import argparse
import re
import sys

TCL_LIST = re.compile(r"^set (eco_touched_nets|eco_new_nets) \[list (.*)\]$")


def read_names(edit_tcl):
    names = []
    with open(edit_tcl) as handle:
        for line in handle:
            match = TCL_LIST.match(line.strip())
            if match:
                names += re.findall(r"\{([^}]*)\}", match.group(2))
    if not names:
        raise SystemExit(f"eco: no touched nets listed in {edit_tcl}")
    return names


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sections(lines):
    """Line ranges of each section, by name, from its head line to its END line."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        head = re.match(r"^(VIAS|SPECIALNETS|NETS) \d+ ;", line)
        if head:
            start = (head.group(1), number)
        elif start and line.startswith(f"END {start[0]}"):
            found[start[0]] = (start[1], number)
            start = None
    return found


def entries(lines, first, last):
    """Entries of a section as name -> list of lines, in order."""
    result = {}
    name = None
    for line in lines[first + 1:last]:
        if line.lstrip().startswith("- "):
            name = unescape(line.split()[1])
            result[name] = []
        if name is None:
            raise SystemExit(f"eco: line outside an entry: {line.rstrip()}")
        result[name].append(line)
    return result


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    text = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def routing(entry):
    """The wiring of an entry as (layer, statement) pairs, one for each ROUTED or NEW part."""
    text = " ".join(line.strip() for line in entry)
    if " ROUTED " not in text:
        return []
    text = text.split(" ROUTED ", 1)[1].rstrip(" ;")
    parts = []
    for part in re.split(r"\bNEW\b", text):
        layer, _, rest = part.strip().partition(" ")
        parts.append((layer, rest))
    return parts


def via_names(entry):
    names = set()
    for _, statement in routing(entry):
        names |= set(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", statement)) - {"RECT", "VIRTUAL", "MASK"}
    return names


def first_metal_wires(entry):
    """Parts that draw a wire or patch on M1; a via that starts on M1 is drawn on V1 and counted there."""
    wires = []
    for layer, statement in routing(entry):
        if layer != "M1":
            continue
        if re.search(r"\)\s*\(|\bRECT\b", statement) or not via_names([f"+ ROUTED M1 {statement}"]):
            wires.append(statement)
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("edit_tcl")
    parser.add_argument("output")
    args = parser.parse_args()

    names = read_names(args.edit_tcl)
    edited = open(args.edited).readlines()
    routed = open(args.routed).readlines()
    edited_sections = sections(edited)
    routed_sections = sections(routed)
    for section in ("VIAS", "NETS"):
        for label, found in (("edited", edited_sections), ("routed", routed_sections)):
            if section not in found:
                raise SystemExit(f"eco: the {label} DEF has no {section} section")

    edited_nets = entries(edited, *edited_sections["NETS"])
    routed_nets = entries(routed, *routed_sections["NETS"])
    edited_vias = entries(edited, *edited_sections["VIAS"])
    routed_vias = entries(routed, *routed_sections["VIAS"])

    # the same pins on both sides, no wire before, a wire after, and nothing on the first metal
    replaced = {}
    needed_vias = set()
    for name in names:
        if name not in edited_nets or name not in routed_nets:
            raise SystemExit(f"eco: net {name} is missing from a DEF")
        if connections(edited_nets[name]) != connections(routed_nets[name]):
            raise SystemExit(f"eco: net {name} has other pins after routing")
        if any("ROUTED" in line for line in edited_nets[name]):
            raise SystemExit(f"eco: net {name} kept its old wire in the edited DEF")
        if not any("ROUTED" in line for line in routed_nets[name]):
            raise SystemExit(f"eco: net {name} has no wire after routing")
        if first_metal_wires(routed_nets[name]):
            raise SystemExit(f"eco: net {name} is wired on M1")
        replaced[name] = routed_nets[name]
        needed_vias |= via_names(routed_nets[name])
    # vias of the technology LEF have no entry in either DEF
    added_vias = sorted((needed_vias & set(routed_vias)) - set(edited_vias))

    output = []
    nets_first, nets_last = edited_sections["NETS"]
    vias_first, vias_last = edited_sections["VIAS"]
    current = None
    for number, line in enumerate(edited):
        if number == vias_first and added_vias:
            count = len(edited_vias) + len(added_vias)
            output.append(f"VIAS {count} ;\n")
            continue
        if number == vias_last:
            for name in added_vias:
                output += routed_vias[name]
        if nets_first < number < nets_last:
            if line.lstrip().startswith("- "):
                current = unescape(line.split()[1])
                if current in replaced:
                    output += replaced[current]
            if current in replaced:
                continue
        output.append(line)

    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"eco: {len(replaced)} nets routed into {args.output}, {len(added_vias)} via definitions added")


if __name__ == "__main__":
    sys.exit(main())
