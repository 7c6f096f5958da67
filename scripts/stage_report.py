#!/usr/bin/env python3
"""Stage tables of a layout build as reStructuredText list-tables, from the sessions of make stage-report.

OUT holds a folder for each stage with the logs and cell list of scripts/stage_timing.tcl.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import UNITS  # noqa: E402

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = [("slow", "SS"), ("fast", "FF")]
HOLD_BUFFER = re.compile(r"hold\d+$")
NUMBER = r"-?\d+(?:\.\d+)?"
TIMING = re.compile(rf"stage_timing (\w+) (\w+) (\w+) (\w+) setup ({NUMBER}) ({NUMBER}) hold ({NUMBER}) ({NUMBER})$")
CELLS = re.compile(r"stage_cells cells (\d+)$")
WIRE = re.compile(rf"stage_wire nets (\d+) routed (\d+) half_perimeter ({NUMBER}) routed_length ({NUMBER})$")
CONGESTION_ROW = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")

PARASITICS = {
    "placement": "placement estimate",
    "global_routing": "global route estimate",
    "extraction": "extraction with the platform's rcx rules",
}


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def check_errors(path, lines):
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        raise Failure(f"{path}: {errors[0]}")


# lines of our own that start with the tag must all parse, and exactly one is expected
def tagged(path, lines, tag, pattern):
    found = [line for line in lines if line.startswith(tag + " ")]
    if len(found) != 1:
        raise Failure(f"{path}: {len(found)} lines '{tag}', expected one")
    match = pattern.match(found[0])
    if not match:
        raise Failure(f"{path}: unparsed line: {found[0]}")
    return match


def read_timing(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.log")
    lines = read_lines(path)
    check_errors(path, lines)
    match = tagged(path, lines, "stage_timing", TIMING)
    if match.group(1) != mode or match.group(2) != corner:
        raise Failure(f"{path}: timed {match.group(1)} {match.group(2)}, not {mode} {corner}")
    if match.group(3) not in PARASITICS or match.group(4) not in ("ideal", "propagated"):
        raise Failure(f"{path}: unknown parasitics or clocks: {match.group(0)}")
    setup, setup_total, hold, hold_total = (float(value) for value in match.groups()[4:])
    return {"parasitics": match.group(3), "clocks": match.group(4), "setup": setup, "setup_tns": setup_total,
            "hold": hold, "hold_tns": hold_total}


def read_cells(folder):
    log = os.path.join(folder, "cells.log")
    lines = read_lines(log)
    check_errors(log, lines)
    count = int(tagged(log, lines, "stage_cells", CELLS).group(1))
    nets, routed, half_perimeter, routed_length = tagged(log, lines, "stage_wire", WIRE).groups()

    path = os.path.join(folder, "cells.txt")
    cells = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] != "cell":
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            area, x0, y0, x1, y1 = (float(value) for value in fields[3:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
        cells[fields[1]] = (fields[2], area, x0, y0, x1, y1)
    if len(cells) != count or count == 0:
        raise Failure(f"{path}: {len(cells)} cells read, the session wrote {count}")
    return {"cells": cells, "nets": int(nets), "routed_nets": int(routed), "half_perimeter": float(half_perimeter),
            "routed_length": float(routed_length)}


# the last congestion report and wire length of the log are those of the stage's result
def read_global_route(path):
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if "GRT-0096" in line and "Final congestion report" in line]
    if not starts:
        raise Failure(f"{path}: no GRT-0096 'Final congestion report'")
    overflow = None
    layers = 0
    for line in lines[starts[-1] + 1:]:
        text = line.strip()
        if text.startswith("Layer ") or set(text) == {"-"}:
            continue
        if not text:
            break
        match = CONGESTION_ROW.match(text)
        if not match:
            raise Failure(f"{path}: unparsed line in the congestion report: {line}")
        if match.group(1) == "Total":
            overflow = [int(match.group(index)) for index in (5, 6, 7)]
            break
        layers += 1
    if overflow is None or layers == 0:
        raise Failure(f"{path}: congestion report without layers or a Total row")
    lengths = [re.search(r"GRT-0018\] Total wirelength: (\d+) um\s*$", line) for line in lines if "GRT-0018" in line]
    if not lengths or lengths[-1] is None:
        raise Failure(f"{path}: no parsed GRT-0018 wire length")
    return {"overflow": overflow, "length": int(lengths[-1].group(1))}


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix + ".") for prefix in prefixes):
            return index
    return None


def slack(value):
    return f"{value:+.1f}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main(out, grt_log, stages):
    problems = []
    data = {}
    for stage in stages:
        folder = os.path.join(out, stage)
        try:
            record = read_cells(folder)
            record["timing"] = {}
            for mode in MODES:
                for corner, _ in CORNERS:
                    try:
                        record["timing"][mode, corner] = read_timing(folder, mode, corner)
                    except Failure as problem:
                        problems.append(str(problem))
            kinds = {(item["parasitics"], item["clocks"]) for item in record["timing"].values()}
            if len(kinds) > 1:
                problems.append(f"{stage}: sessions differ in parasitics or clocks: {sorted(kinds)}")
            record["kind"] = kinds.pop() if kinds else None
            data[stage] = record
        except Failure as problem:
            problems.append(str(problem))
    try:
        global_route = read_global_route(grt_log)
    except Failure as problem:
        problems.append(str(problem))
        global_route = None
    for stage, record in data.items():
        if record["kind"] and record["kind"][0] == "extraction" and record["routed_nets"] == 0:
            problems.append(f"{stage}: extracted, but the database holds no routed net")
    grt_stages = [stage for stage, record in data.items() if record["kind"] and record["kind"][0] == "global_routing"]
    if len(grt_stages) != 1:
        problems.append(f"{len(grt_stages)} stages timed on the global route, expected one")
    if problems:
        for problem in problems:
            print(f"stage_report: {problem}", file=sys.stderr)
        sys.exit(1)

    # hold buffers by name; a buffer belongs to the stage in which its name first appears
    origin = {}
    previous = set()
    for stage in stages:
        record = data[stage]
        cells = record["cells"]
        hold = {name for name in cells if HOLD_BUFFER.match(name)}
        for name in hold - previous:
            origin[name] = stage
        record["hold"] = hold
        record["hold_added"] = hold - previous
        record["hold_removed"] = previous - hold
        record["hold_origin"] = {earlier: sum(1 for name in hold if origin[name] == earlier) for earlier in stages}
        previous = hold

        record["area"] = sum(cell[1] for cell in cells.values())
        record["hold_area"] = sum(cells[name][1] for name in hold)
        units = [{"cells": 0, "area": 0.0, "x": 0.0, "y": 0.0, "box": None, "xs": [], "ys": []} for _ in UNITS]
        outside = 0
        for name, (_, area, x0, y0, x1, y1) in cells.items():
            index = unit_of(name)
            if index is None:
                outside += 1
                continue
            unit = units[index]
            unit["cells"] += 1
            unit["area"] += area
            unit["x"] += area * (x0 + x1) / 2
            unit["y"] += area * (y0 + y1) / 2
            unit["xs"].append((x0 + x1) / 2)
            unit["ys"].append((y0 + y1) / 2)
            box = unit["box"] or (x0, y0, x1, y1)
            unit["box"] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        for (label, _, _), unit in zip(UNITS, units):
            if unit["cells"] == 0:
                print(f"stage_report: {stage}: no cell of the unit {label}", file=sys.stderr)
                sys.exit(1)
        record["units"] = units
        record["outside"] = outside

    lines = [
        f"Made by make stage-report from the stage databases of {grt_log.split('/orfs/logs/')[0]}.",
        "Slacks are in ps, from one session for each mode and corner (scripts/stage_timing.tcl). The placement is",
        "timed with ideal clocks, every later stage with propagated clocks. The placement and the clock tree take",
        "the placement estimate of the wires, the global route its own estimate, and the routed stages (route, each",
        "ECO round, final) extraction with the platform's rcx rules. A TNS is the sum of the negative slacks of every",
        "endpoint in the mode at that corner. A hold buffer is an instance named hold and a number, and it counts to",
        "the stage whose database first holds its name. Cell area counts the standard cells without tap, fill and",
        "decap cells, each by its LEF size. The routed wire length sums the wires of every net but the supplies in",
        "the database, and the global route's is its GRT-0018 line. A unit takes the cells under its instance",
        "prefixes. Its centre is the mean of its cells' centres weighted by area, its box bounds all of its cells,",
        "and its central box leaves out the outer 5% of cell centres on each side in x and in y.",
        "",
    ]

    header = ["stage", "setup WNS SS", "setup TNS SS", "hold WNS FF", "hold TNS FF", "hold buffers",
              "share of cell area", "wire length (um)"]
    rows = []
    for stage in stages:
        record = data[stage]
        timing = record["timing"]
        rows.append([
            stage,
            worst(timing, "slow", "setup", slack),
            worst(timing, "slow", "setup_tns", "{:.1f}".format),
            worst(timing, "fast", "hold", slack),
            worst(timing, "fast", "hold_tns", "{:.1f}".format),
            f"{len(record['hold']):,}",
            f"{100 * record['hold_area'] / record['area']:.2f}%",
            wire_length(record, global_route),
        ])
    lines += table("Stages of the layout (ps; the worst of the modes, named unless all four are equal)", header, rows)

    for stage in stages:
        record = data[stage]
        parasitics, clocks = record["kind"]
        lines += [stage, "~" * len(stage), "",
                  f"Timed with {clocks} clocks and the {PARASITICS[parasitics]}.", ""]

        rows = []
        for mode in MODES:
            for corner, corner_name in CORNERS:
                item = record["timing"][mode, corner]
                rows.append([mode, corner_name, slack(item["setup"]), f"{item['setup_tns']:.1f}", slack(item["hold"]),
                             f"{item['hold_tns']:.1f}"])
        lines += table(f"Timing after {stage} (ps)", ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"],
                       rows)

        rows = [
            ["standard cells", f"{len(record['cells']):,}, {record['area']:,.1f} um2"],
            ["hold buffers", f"{len(record['hold']):,}, {record['hold_area']:,.1f} um2, "
                             f"{100 * record['hold_area'] / record['area']:.2f}% of cell area"],
            ["hold buffers added, removed", f"{len(record['hold_added']):,} added, {len(record['hold_removed']):,} removed"],
            ["hold buffers by the stage that added them",
             ", ".join(f"{earlier} {count:,}" for earlier, count in record["hold_origin"].items() if count) or "none"],
            ["wire length", wire_length(record, global_route)
             + {"global_routing": " um (global route)", "extraction": " um (routed)"}.get(parasitics, "")],
            ["half-perimeter of the nets' pins", f"{record['half_perimeter']:,.0f} um over {record['nets']:,} nets"],
        ]
        if parasitics == "global_routing":
            horizontal, vertical, total = global_route["overflow"]
            rows.append(["global route overflow (final congestion report)",
                         f"{total:,} in total, at most {horizontal} horizontal and {vertical} vertical"])
        lines += table(f"Cells and wires after {stage}", ["quantity", "value"], rows, [2, 5])

        rows = []
        for (label, _, _), unit in zip(UNITS, record["units"]):
            x0, y0, x1, y1 = unit["box"]
            xs, ys = sorted(unit["xs"]), sorted(unit["ys"])
            low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
            rows.append([label, f"{unit['cells']:,}", f"{unit['area']:,.1f}",
                         f"{unit['x'] / unit['area']:.1f}, {unit['y'] / unit['area']:.1f}",
                         f"{x0:.1f}, {y0:.1f} to {x1:.1f}, {y1:.1f}",
                         f"{xs[low]:.1f}, {ys[low]:.1f} to {xs[high]:.1f}, {ys[high]:.1f}"])
        rows.append(["outside the units", f"{record['outside']:,}", "", "", "", ""])
        lines += table(f"Units after {stage} (um)", ["unit", "cells", "area (um2)", "centre x, y", "box", "central box"],
                       rows)

    print("\n".join(lines).rstrip())


def worst(timing, corner, key, form):
    value = min(timing[mode, corner][key] for mode in MODES)
    modes = [mode for mode in MODES if timing[mode, corner][key] == value]
    return form(value) + (f" ({', '.join(modes)})" if len(modes) < len(MODES) else "")


def wire_length(record, global_route):
    parasitics = record["kind"][0]
    if parasitics == "global_routing":
        return f"{global_route['length']:,}"
    if parasitics == "extraction":
        return f"{record['routed_length']:,.0f}"
    return "not routed"


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: stage_report.py OUT GRT_LOG STAGE...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
