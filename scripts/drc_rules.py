#!/usr/bin/env python3
# usage: scripts/drc_rules.py REPORT.lyrdb DECK GDS [--region L,B,R,T] [--markers RULE]
# (run with a Python that has the klayout module)
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    sys.exit(f"drc_rules: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("deck")
parser.add_argument("gds")
parser.add_argument("--region", help="count a marker inside when its centre lies in this box (um)")
parser.add_argument("--markers", metavar="RULE", help="list the placed markers of one rule instead")
arguments = parser.parse_args()

region = None
if arguments.region:
    try:
        region = db.DBox(*[float(value) for value in arguments.region.split(",")])
    except (TypeError, ValueError):
        fail(f"region {arguments.region} is not four numbers")


def rule_of(name, description):
    # the deck leaves one name blank and runs a few names into their text
    name = (name.strip() or description).split(" :")[0].strip()
    half = len(name) // 2
    if name and name[:half] * 2 == name:
        name = name[:half]
    return name


# rules that the deck names outright and runs unconditionally, outside every block
deck_rules = set()
depth = 0
for line in open(arguments.deck, encoding="utf-8", errors="replace"):
    code = line.strip()
    if code.startswith("#"):
        continue
    if re.match(r"end\b", code):
        depth -= 1
    elif re.match(r"(if|unless|def|class|module|while|begin)\b", code) or re.search(r"\bdo(\s*\|[^|]*\|)?$", code):
        depth += 1
    elif depth == 0:
        deck_rules.update(rule_of(name, "") for name in re.findall(r'\.output\(\s*"([^"#]*)"', code))
deck_rules.discard("")
if not deck_rules:
    fail(f"{arguments.deck} names no rule")

try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"{arguments.report} cannot be read: {error}")
if root.tag != "report-database":
    fail(f"{arguments.report} is not a report database")
sections = {child.tag: child for child in root}
for section in ("categories", "cells", "items"):
    if section not in sections:
        fail(f"{arguments.report} has no {section} section")

# categories in the report's order
categories = {}
for category in sections["categories"].findall("category"):
    name = category.findtext("name")
    if name is None:
        fail("a category has no name")
    categories[name] = rule_of(name, category.findtext("description") or "")
rules = list(dict.fromkeys(categories.values()))
missing = sorted(deck_rules - set(rules))
if missing:
    fail(f"the report lacks {len(missing)} rules of the deck, so the run did not finish ({' '.join(missing[:5])})")

# a cell of the report is a cell of the GDS, or a variant of it that holds only the placements of one orientation
report_cells = {}
for cell in sections["cells"].findall("cell"):
    name, variant = cell.findtext("name"), cell.findtext("variant") or ""
    report_cells[f"{name}:{variant}" if variant else name] = (name, variant)

layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()

NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
KINDS = ("polygon", "box", "edge-pair", "edge", "path")


def bounds(text):
    kind, _, shape = text.partition(": ")
    numbers = [float(value) for value in re.findall(NUMBER, shape)]
    if kind not in KINDS or len(numbers) < 4 or len(numbers) % 2:
        return None
    return db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))


# markers by rule, as boxes in the coordinates of their cell
markers = {rule: [] for rule in rules}
for number, item in enumerate(sections["items"].findall("item")):
    category = (item.findtext("category") or "").strip("'")
    if category not in categories:
        fail(f"item {number} has the unknown category {category!r}")
    cell = item.findtext("cell")
    if cell not in report_cells or layout.cell(report_cells[cell][0]) is None:
        fail(f"item {number} lies in the cell {cell!r}, which the report or the GDS does not hold")
    values = item.findall("values/value")
    if not values:
        fail(f"item {number} has no shape")
    for value in values:
        box = bounds(value.text or "")
        if box is None:
            fail(f"item {number} has a shape that cannot be read: {(value.text or '')[:80]}")
        markers[categories[category]].append((cell, box))

# placements of each cell that holds a marker, as transformations into the top
placements = {top.name: [db.DCplxTrans()]}
for cell in {cell for found in markers.values() for cell, _ in found} - {top.name}:
    name, variant = report_cells[cell]
    target = layout.cell(name).cell_index()
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [target]
    placements[cell] = []
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == target:
            transformation = iterator.dtrans() * iterator.inst_dtrans()
            if not variant or str(transformation.s_trans()).split()[0] == variant:
                placements[cell].append(transformation)
        iterator.next()
    if not placements[cell]:
        fail(f"the cell {cell} is not placed under {top.name}")


def placed(found):
    for cell, box in found:
        for transformation in placements[cell]:
            yield cell, transformation * box


if arguments.markers:
    if arguments.markers not in markers:
        fail(f"the report has no rule {arguments.markers}")
    for cell, box in placed(markers[arguments.markers]):
        print(f"{arguments.markers} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f} {cell}")
    sys.exit(0)

# table
header = f"{'rule':<28} {'markers':>8} {'items':>8}"
if region:
    header += f" {'inside':>8} {'outside':>8}"
print(header)
totals = [0, 0, 0, 0]
for rule in rules:
    boxes = [box for _, box in placed(markers[rule])]
    inside = sum(1 for box in boxes if region and region.contains(box.center()))
    counts = [len(boxes), len(markers[rule]), inside, len(boxes) - inside]
    totals = [total + count for total, count in zip(totals, counts)]
    line = f"{rule:<28} {counts[0]:>8} {counts[1]:>8}"
    if region:
        line += f" {counts[2]:>8} {counts[3]:>8}"
    print(line)
line = f"{'total':<28} {totals[0]:>8} {totals[1]:>8}"
if region:
    line += f" {totals[2]:>8} {totals[3]:>8}"
print(line)
print(f"{len(rules)} rules, {sum(1 for rule in rules if markers[rule])} with markers; top cell {top.name}"
      + (f"; region {region.left:g} {region.bottom:g} {region.right:g} {region.top:g} um" if region else ""))
