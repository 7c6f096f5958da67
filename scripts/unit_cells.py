#!/usr/bin/env python3
"""Cells of a flat netlist counted by top-level instance (unit)."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def unit_of(name, expand):
    parts = re.split(r"[./]", name.lstrip("\\"))
    if len(parts) == 1:
        return "(top)"
    if parts[0] in expand:
        return parts[0] + "/" + parts[1] if len(parts) > 2 else parts[0]
    return parts[0]


def main(path, expand):
    cells = collections.Counter()
    flops = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            unit = re.sub(r"\[\d+\]$", "[*]", unit_of(name, expand))
            cells[unit] += 1
            if re.match(r"(DFF|SDF)", cell):
                flops[unit] += 1
    if not cells:
        sys.exit(f"{path}: no cell instances found")
    print(f"{'unit':24} {'cells':>8} {'flops':>8}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:24} {count:8d} {flops[unit]:8d}")
    print(f"{'total':24} {sum(cells.values()):8d} {sum(flops.values()):8d}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: unit_cells.py NETLIST [UNIT_TO_EXPAND ...]")
    main(sys.argv[1], set(sys.argv[2:]))
