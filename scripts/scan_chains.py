#!/usr/bin/env python3
# usage: scripts/scan_chains.py [--exclude LIST] NETLIST CELL_MODEL_FILE... > CHAIN_FILE
import fnmatch
import os
import re
import sys

CHAIN_COUNT = 32
BALANCE = 10

arguments = sys.argv[1:]
exclude_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scan_exclude.txt")
if arguments[:1] == ["--exclude"]:
    exclude_path = arguments[1]
    arguments = arguments[2:]
netlist_path = arguments[0]
model_paths = arguments[1:]
errors = []

# the flops that the scan insertion left out, with the reason for each group
excluded = {}
for line in open(exclude_path):
    if line.strip() and not line.startswith("#"):
        pattern, reason = line.split(None, 1)
        excluded[pattern] = reason.strip()

# output pins of every cell
outputs = {}
for path in model_paths:
    text = open(path).read()
    for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
            pins.update(name.strip() for name in declaration.group(1).split(","))
        outputs[match.group(1)] = pins
if not outputs:
    sys.exit("no cell models read")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# instances and continuous assignments of the top module
text = open(netlist_path).read()
module = re.search(r"^module\s+dnr\b(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"no module dnr in {netlist_path}")
body = module.group(1)
ports = {}
for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
    kind, high, low, name = match.groups()
    if high is None:
        ports[name] = kind
    else:
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = kind

driver = {}
instances = {}
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.startswith(("input", "output", "wire", "//")):
        continue
    assignment = re.match(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
    if assignment:
        target, source = clean(assignment.group(1)), clean(assignment.group(2))
        driver[target] = ("assign", "assign", {"A": source})
        continue
    match = instance_pattern.match(statement)
    if not match:
        continue
    cell, name, pin_text = match.group(1), clean(match.group(2)), match.group(3)
    if cell not in outputs:
        errors.append(f"no model for cell {cell} of {name}")
        continue
    pins = {pin: clean(net) if net else "" for pin, net in pin_pattern.findall(pin_text)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if net and pin in outputs[cell]:
            driver[net] = (name, cell, pins)

scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}


def single_input(cell, pins):
    inputs = [pin for pin in pins if pin not in outputs.get(cell, ())]
    return inputs[0] if len(inputs) == 1 else None


def clock_source(net):
    inverted = 0
    for _ in range(64):
        if ports.get(net) == "input":
            return net, inverted
        if net not in driver:
            return None, inverted
        name, cell, pins = driver[net]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif cell == "assign" or re.match(r"(BUF|CKBUF|CKINV|INV|HB)", cell):
            inverted ^= cell.startswith(("INV", "CKINV"))
            net = pins[single_input(cell, pins) if cell != "assign" else "A"]
        else:
            return None, inverted
    return None, inverted


chains = []
seen = {}
for chain in range(CHAIN_COUNT):
    net = f"scan_out[{chain}]"
    elements = []
    inversions = 0
    while True:
        if ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                errors.append(f"chain {chain} starts at {net}")
            break
        if net not in driver:
            errors.append(f"chain {chain}: net {net} has no driver")
            break
        name, cell, pins = driver[net]
        if cell.startswith("SDFH"):
            if name in seen:
                errors.append(f"chain {chain}: {name} is already on chain {seen[name]}")
                break
            seen[name] = chain
            clock, clock_inverted = clock_source(pins["CLK"])
            elements.append(("flop", name, cell, clock, clock_inverted))
            inversions += 1
            net = pins["SI"]
        elif cell.startswith("DLL") or cell.startswith("DHL"):
            clock, clock_inverted = clock_source(pins["CLK"])
            elements.append(("lockup", name, cell, clock, clock_inverted))
            net = pins["D"]
        elif cell == "assign" or (single_input(cell, pins) and re.match(r"(BUF|INV|HB|CKBUF|CKINV)", cell)):
            inversions += cell.startswith(("INV", "CKINV"))
            net = pins[single_input(cell, pins) if cell != "assign" else "A"]
        else:
            errors.append(f"chain {chain}: {name} ({cell}) drives {net}, which is no buffer, latch or scan flop")
            break
        if len(elements) > 100000:
            errors.append(f"chain {chain} loops")
            break
    elements.reverse()
    chains.append((chain, elements, inversions))

# every scan flop on a chain but those the list leaves off by design (spares), chains balanced, a lockup wherever
# the clock changes
missing = {name for name in scan_flops - set(seen)
           if not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)}
if missing:
    errors.append(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[:3]}")
lengths = [sum(kind == "flop" for kind, *_ in elements) for _, elements, _ in chains]
if max(lengths) - min(lengths) > BALANCE:
    errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {BALANCE}")
for chain, elements, _ in chains:
    previous = None
    for kind, name, cell, clock, clock_inverted in elements:
        if clock is None or clock_inverted:
            errors.append(f"chain {chain}: {name} is not clocked on a rising edge from a clock port")
        if kind == "flop" and previous is not None and previous[0] == "flop" and previous[3] != clock:
            errors.append(f"chain {chain}: no lockup latch between {previous[1]} ({previous[3]}) and {name} ({clock})")
        if kind == "lockup" and (previous is None or previous[3] != clock):
            errors.append(f"chain {chain}: lockup latch {name} is not on the clock of the flop before it")
        previous = (kind, name, cell, clock)

# flops left off the chains, each with its reason
off_chain = []
for name, (cell, _) in sorted(instances.items()):
    if not re.match(r"(DFF|SDF)", cell) or name in seen:
        continue
    pattern = next((pattern for pattern in excluded if fnmatch.fnmatchcase(name, pattern)), None)
    if pattern is None:
        errors.append(f"{name} ({cell}) is on no chain and not excluded by design")
        continue
    off_chain.append((name, cell, clock_source(instances[name][1].get("CLK", ""))[0], excluded[pattern], pattern))
for pattern in excluded:
    if not any(entry[4] == pattern for entry in off_chain):
        errors.append(f"{pattern} of {exclude_path} matches no flop off the chains")

print(f"# scan chains of {netlist_path}, written by scripts/scan_chains.py")
print("# chain NUMBER scan_in scan_out FLOPS LOCKUPS inverting|plain; then one line per cell from scan_in on")
print("# (flop or lockup, instance, cell, clock port); the flops left off the chains follow as: excluded INSTANCE CELL CLOCK REASON")
for chain, elements, inversions in chains:
    flops = sum(kind == "flop" for kind, *_ in elements)
    lockups = len(elements) - flops
    polarity = "inverting" if inversions % 2 else "plain"
    print(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {flops} {lockups} {polarity}")
    for kind, name, cell, clock, _ in elements:
        print(f"  {kind} {name} {cell} {clock}")

for name, cell, clock, reason, _ in off_chain:
    print(f"excluded {name} {cell} {clock} {reason}")

print(f"{len(chains)} chains, {len(seen)} of {len(scan_flops)} scan flops, {len(off_chain)} flops excluded, lengths {min(lengths)} to {max(lengths)}, "
      f"{sum(len(e) for _, e, _ in chains) - sum(lengths)} lockup latches", file=sys.stderr)
for error in errors[:40]:
    print(f"FAIL {error}", file=sys.stderr)
sys.exit(1 if errors else 0)
