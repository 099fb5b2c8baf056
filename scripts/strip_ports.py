#!/usr/bin/env python3
"""Copy of a flat netlist with the named output ports turned into internal wires."""
import re
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: strip_ports.py NETLIST PORT... > COPY")
    path, ports = sys.argv[1], set(sys.argv[2:])
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{path}: no module header")
    kept = [p for p in (w.strip() for w in header.group(1).split(",")) if p.lstrip("\\").split("[")[0] not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    removed = 0
    for port in ports:
        pattern = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s+)?{re.escape(port)}\s*;)", re.M)
        text, count = pattern.subn(r"\1wire\2", text)
        removed += count
    if removed != len(ports):
        raise SystemExit(f"{path}: found {removed} of the {len(ports)} output declarations")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
