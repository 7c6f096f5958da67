#!/usr/bin/env python3
"""Routed wire from each input port matching a pattern to the first registers or logic it reaches, through buffers
and inverters, from a routed DEF.

usage: python3 scripts/port_wires.py DEF PATTERN"""
import fnmatch
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
PASSING = re.compile(r"^(BUF|INV|HB)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "length": 0.0}
                    nets[words[1].replace("\\", "")] = net
                    text = line
                else:
                    text = line
                if words[0] in ("-", "("):
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if not re.match(r"^(-?\d+|\*)$", inst):
                            net["pins"].append((inst.replace("\\", ""), pin))
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text)
                if ("ROUTED" in words or "NEW" in words) and len(points) >= 2:
                    previous = None
                    for x, y in points:
                        if previous is None:
                            previous = (int(x), int(y))
                            continue
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        net["length"] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
    return components, nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    components, nets = read_def(sys.argv[1])
    if not components or not nets:
        sys.exit("port_wires: no components or nets in " + sys.argv[1])
    by_driver = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q"):
                by_driver[inst] = name
    driven = set(by_driver.values())
    ports = sorted(name for name, net in nets.items() if fnmatch.fnmatch(name, sys.argv[2])
                   and name not in driven and any(inst == "PIN" for inst, _ in net["pins"]))
    if not ports:
        sys.exit("port_wires: no port net matches " + sys.argv[2])
    print(f"{'port':24} {'wire um':>8} {'cells':>5}  first registers or logic")
    total = 0.0
    for port in ports:
        length = 0.0
        cells = 0
        registers = set()
        queue = [port]
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            length += nets[name]["length"] / 1000.0
            for inst, pin in nets[name]["pins"]:
                if inst == "PIN":
                    continue
                master = components.get(inst)
                if master is None:
                    sys.exit(f"port_wires: {inst} on {name} is no component")
                if PASSING.match(master) and not REGISTER.match(master) and inst in by_driver:
                    cells += 1
                    queue.append(by_driver[inst])
                else:
                    registers.add(inst if REGISTER.match(master) else f"{inst} (logic)")
        if not registers:
            sys.exit(f"port_wires: {port} reaches no cell")
        total += length
        print(f"{port:24} {length:8.1f} {cells:5}  {', '.join(sorted(registers))}")
    print(f"{'mean':24} {total / len(ports):8.1f}")


main()
