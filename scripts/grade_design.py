#!/usr/bin/env python3
"""Writes the speed grade's design description: design.json with the grade's core period, taken from
constraints/grade/period.sdc, its mode constraints and its throughput claim. With --check it compares instead."""
import json
import re
import sys
from pathlib import Path

CLAIMED_MPIXELS = 101.0

period_text = Path("constraints/grade/period.sdc").read_text()
match = re.search(r"^set ::sdc_grade_period (\d+)$", period_text, re.M)
if not match:
    sys.exit("grade_design: no 'set ::sdc_grade_period' in constraints/grade/period.sdc")
period_ns = int(match.group(1)) / 1000

design = json.loads(Path("design.json").read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit("grade_design: design.json has no single clk entry")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [name.replace("constraints/", "constraints/grade/") for name in design["flow"]["sdc"]]
design["goal"]["claimed"] = CLAIMED_MPIXELS
text = json.dumps(design, indent=2) + "\n"

target = Path("design_grade.json")
if "--check" in sys.argv:
    if not target.exists() or target.read_text() != text:
        sys.exit("grade_design: design_grade.json differs from what design.json and constraints/grade/period.sdc give")
    print(f"grade_design: design_grade.json agrees, clk {period_ns} ns")
else:
    target.write_text(text)
    print(f"grade_design: wrote design_grade.json, clk {period_ns} ns")
