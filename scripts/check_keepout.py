#!/usr/bin/env python3
# usage: check_keepout.py DEF KEEPOUT_SIZE (the keep-out is the die's northeast corner)
# a wire counts by its centre line widened by half the widest wire of M1 to M7
import re
import sys

LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
HALF_WIDTH = 0.016

if len(sys.argv) != 3:
    sys.exit("usage: check_keepout.py DEF KEEPOUT_SIZE")
path = sys.argv[1]
size = float(sys.argv[2])

units = None
die = None
box = None
hits = []
segments = 0
vias = 0


def inside_box(x0, y0, x1, y1):
    # strict overlap with the keep-out, both in um
    return x1 > box[0] and x0 < box[2] and y1 > box[1] and y0 < box[3]


def report(kind, name, detail):
    if len(hits) < 20:
        print(f"FAIL {kind} of {name} in the keep-out: {detail}")
    hits.append(name)


def via_layers(name):
    # VIA34 and via5_6_... join the metals of their first two digits
    digits = re.findall(r"\d", name)
    if len(digits) < 2:
        raise ValueError(f"via {name} names no layers")
    return {f"M{digits[0]}", f"M{digits[1]}"}


def route_items(text):
    # wires, patches and vias of one routed net; NEW starts another path
    for path_text in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\([^)]*\)|[A-Za-z_][\w\[\]./]*", path_text)
        layer = None
        last = None
        rect = False
        for token in tokens:
            if token.startswith("("):
                values = token.strip("() ").split()
                if rect:
                    if last is None or len(values) != 4:
                        raise ValueError(f"unparsed patch {token}")
                    offsets = [float(value) / units for value in values]
                    yield ("wire", layer, (last[0] + offsets[0], last[1] + offsets[1]),
                           (last[0] + offsets[2], last[1] + offsets[3]))
                    rect = False
                    continue
                if len(values) < 2:
                    raise ValueError(f"unparsed point {token}")
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None and layer is not None:
                    yield ("wire", layer, last, (x, y))
                last = (x, y)
            elif token == "RECT":
                rect = True
            elif re.fullmatch(r"M\d+", token):
                layer = token
                last = None
            elif re.match(r"(?i)via\d", token):
                if last is None:
                    raise ValueError(f"via {token} without a point")
                yield ("via", token, last, last)


with open(path) as handle:
    text = handle.read()

match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not match or not die_match:
    sys.exit("FAIL no units or die area in the DEF")
units = float(match.group(1))
die = [float(value) / units for value in die_match.groups()]
box = (die[2] - size, die[3] - size, die[2], die[3])

# placed cells
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
if components is None:
    sys.exit("FAIL no COMPONENTS section")
cell_count = 0
for line in components.group(1).split(";"):
    placed = re.search(r"- (\S+) (\S+).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if placed is None:
        continue
    cell_count += 1
    x = float(placed.group(3)) / units
    y = float(placed.group(4)) / units
    if box[0] <= x < box[2] and box[1] <= y < box[3]:
        report("cell", placed.group(1), f"{placed.group(2)} at ({x:.3f}, {y:.3f})")

# wires and vias of signal and supply nets
for section in ("NETS", "SPECIALNETS"):
    found = re.search(r"\n" + section + r" \d+ ;(.*?)END " + section, text, re.S)
    if found is None:
        sys.exit(f"FAIL no {section} section")
    for net in found.group(1).split(";"):
        name_match = re.match(r"\s*- (\S+)", net)
        if name_match is None:
            continue
        name = name_match.group(1)
        start = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)", net)
        if start is None:
            continue
        try:
            items = list(route_items(net[start.start():]))
        except ValueError as error:
            sys.exit(f"FAIL net {name}: {error}")
        for kind, layer, first, second in items:
            if kind == "wire":
                segments += 1
                if layer not in LAYERS:
                    continue
                x0 = min(first[0], second[0]) - HALF_WIDTH
                x1 = max(first[0], second[0]) + HALF_WIDTH
                y0 = min(first[1], second[1]) - HALF_WIDTH
                y1 = max(first[1], second[1]) + HALF_WIDTH
                if inside_box(x0, y0, x1, y1):
                    report("wire", name, f"{layer} ({first[0]:.3f}, {first[1]:.3f}) to ({second[0]:.3f}, {second[1]:.3f})")
            else:
                vias += 1
                try:
                    joined = via_layers(layer)
                except ValueError as error:
                    sys.exit(f"FAIL net {name}: {error}")
                if not joined & LAYERS:
                    continue
                x, y = first
                if inside_box(x - HALF_WIDTH, y - HALF_WIDTH, x + HALF_WIDTH, y + HALF_WIDTH):
                    report("via", name, f"{layer} at ({x:.3f}, {y:.3f})")

print(f"keep-out x {box[0]:.3f} to {box[2]:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um: "
      f"{cell_count} placed cells, {segments} wire segments and {vias} vias read")
if segments == 0:
    sys.exit("FAIL no wire read: the DEF is not routed")
if hits:
    sys.exit(f"FAIL {len(hits)} shapes reach into the keep-out on M1 to M7")
print("PASS keep-out empty on M1 to M7")
