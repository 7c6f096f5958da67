#!/usr/bin/env python3
# usage: scripts/views_check.py VIEWS CHECK_REPORTS FINAL_DEF ECO_TIMING SIGNOFF_FIGURES KEEPOUT_UM
import re
import sys
from pathlib import Path

views = Path(sys.argv[1])
reports = Path(sys.argv[2])
def_path, eco_path, signoff_path = sys.argv[3:6]
keepout = float(sys.argv[6])

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["slow", "fast"]
# the speed grade's views, named grade_MODE_CORNER, in the modes that run clk at the grade's period
GRADE_MODES = ["func", "mbist"]
PRODUCT = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
GRADE = [f"grade_{mode}_{corner}" for mode in GRADE_MODES for corner in CORNERS]
CASES = PRODUCT + GRADE
# the grade's scan modes are the product's, since its period reaches only func and mbist
GRADE_SIGNOFF = GRADE + [case for case in PRODUCT if case.split("_")[0] not in GRADE_MODES]
CHAINS = 32
MACROS = 12
# the views' parasitics are sign-off's extraction, but the port budgets count from the register nearest the mean clock
# arrival, which the flow's timer and sign-off's choose differently: on release 1.1.1 s_axis_tready read +57.3 ps
# against sign-off's +106.6 ps, the flow's worst setup 2.7 ps under sign-off's
SIGNOFF_SETUP_MARGIN = 6.0
SIGNOFF_HOLD_MARGIN = 1.0
# an obstruction over an M8 strap in the keep-out may stand this far past the strap
STRAP_BLOAT = 0.05

results = []


def record(view, check, failures, detail):
    results.append((view, check, failures, detail))


def read(path):
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text()


def run(view, check, function):
    try:
        failures, detail = function()
    except Exception as error:
        failures, detail = [f"{type(error).__name__}: {error}"], ""
    record(view, check, failures, detail)


# final DEF: die and pins
def read_def():
    text = read(def_path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        shapes = []
        for origin in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)", block, re.S):
            layer, x0, y0, x1, y1, x, y, orientation = origin.groups()
            if orientation != "N":
                raise ValueError(f"pin {name} is placed {orientation}, which this check does not turn")
            x, y = int(x), int(y)
            shapes.append((layer, (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units))
        pins[name] = (direction, shapes)
    supply = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = []
    for match in re.finditer(r"(?:ROUTED|NEW) M8 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", supply):
        width, x0, y0, x1, y1 = match.groups()
        x1, y1 = x0 if x1 == "*" else x1, y0 if y1 == "*" else y1
        x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) / 2
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            raise ValueError(f"M8 supply wire {match.group(0)} is neither horizontal nor vertical")
        straps.append(tuple(round(value / units, 4) for value in box))
    return die, pins, straps


def side(shape, die):
    _, x0, y0, x1, y1 = shape
    sides = []
    if abs(x0 - die[0]) < 0.001:
        sides.append("W")
    if abs(x1 - die[2]) < 0.001:
        sides.append("E")
    if abs(y0 - die[1]) < 0.001:
        sides.append("S")
    if abs(y1 - die[3]) < 0.001:
        sides.append("N")
    return "".join(sides) or "inside"


def covers(boxes, area):
    # whether the union of the boxes covers the area, by the grid of their edges
    xs = sorted({area[0], area[2]} | {value for box in boxes for value in (box[0], box[2]) if area[0] < value < area[2]})
    ys = sorted({area[1], area[3]} | {value for box in boxes for value in (box[1], box[3]) if area[1] < value < area[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def clip(box, area):
    # the part of the box inside the area, or None where they share no area
    left, bottom = max(box[0], area[0]), max(box[1], area[1])
    right, top = min(box[2], area[2]), min(box[3], area[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


die, def_pins, def_straps = read_def()


# abstract, as the layout tool read it
def abstract_report():
    text = read(reports / "abstract.txt")
    macro = re.search(r"^macro (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    pins = {}
    for match in re.finditer(r"^pin (\S+) (\S+) (\S+)$", text, re.M):
        pins[match.group(1)] = (match.group(2), match.group(3), [])
    for match in re.finditer(r"^shape (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        pins[match.group(1)][2].append((match.group(2), *map(float, match.groups()[2:])))
    obstructions = [(match.group(1), *map(float, match.groups()[1:]))
                    for match in re.finditer(r"^obstruction - (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)]
    instance_pins = dict(re.findall(r"^instance_pin (\S+) (\S+)$", text, re.M))
    return macro, pins, obstructions, instance_pins


def check_outline():
    macro, _, _, _ = abstract_report()
    if not macro:
        return ["the abstract holds no macro"], ""
    name, kind, width, height = macro.groups()
    failures = []
    if name != "dnr" or kind != "BLOCK":
        failures.append(f"macro {name} of class {kind}, not the block dnr")
    if abs(float(width) - (die[2] - die[0])) > 0.0005 or abs(float(height) - (die[3] - die[1])) > 0.0005:
        failures.append(f"size {width} x {height} um against the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    return failures, f"{name} {kind} {width} x {height} um"


def check_pins():
    _, pins, _, _ = abstract_report()
    failures = []
    signals = {name: value for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    expected = {name: value for name, value in def_pins.items() if name not in ("VDD", "VSS")}
    if set(signals) != set(expected):
        failures.append(f"pins differ from the final DEF: {sorted(set(signals) ^ set(expected))[:5]}")
    sides = {}
    for name in sorted(set(signals) & set(expected)):
        direction, _, shapes = signals[name]
        def_direction, def_shapes = expected[name]
        if direction != def_direction:
            failures.append(f"pin {name} is {direction} in the abstract and {def_direction} in the DEF")
        rounded = lambda boxes: sorted((layer, *(round(value, 3) for value in box)) for layer, *box in boxes)
        if rounded(shapes) != rounded(def_shapes):
            failures.append(f"pin {name} has shapes {rounded(shapes)} against {rounded(def_shapes)} in the DEF")
        for shape in shapes:
            key = (shape[0], side(shape, die))
            sides[key] = sides.get(key, 0) + 1
    if any(where == "inside" for _, where in sides):
        failures.append("a signal pin does not touch the die's edge")
    detail = ", ".join(f"{count} on {layer} {where}" for (layer, where), count in sorted(sides.items()))
    return failures, f"{len(signals)} signal pins as in the final DEF: {detail}"


def check_supply():
    _, pins, obstructions, _ = abstract_report()
    failures = []
    detail = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            failures.append(f"no supply pin {name}")
            continue
        _, sig_type, shapes = pins[name]
        layers = {shape[0] for shape in shapes}
        full = [shape for shape in shapes if abs(shape[2] - die[1]) < 0.001 and abs(shape[4] - die[3]) < 0.001]
        if sig_type != use or layers != {"M9"} or not shapes or len(full) != len(shapes):
            failures.append(f"{name} is {sig_type} with {len(shapes)} shapes on {sorted(layers)}, "
                            f"{len(full)} of them straps over the whole height")
        detail.append(f"{name} {use} {len(shapes)} straps on M9")
    # the obstruction on the strap layer must leave the straps free and cover the rest
    straps = [shape[1:] for name in ("VDD", "VSS") if name in pins for shape in pins[name][2]]
    gaps = [box[1:] for box in obstructions if box[0] == "M9"]
    for gap in gaps:
        if any(gap[0] < strap[2] and strap[0] < gap[2] for strap in straps):
            failures.append(f"the M9 obstruction {gap} lies over a strap")
    if not covers(gaps + straps, die):
        failures.append("straps and obstruction leave part of M9 undescribed")
    return failures, ", ".join(detail)


def check_obstructions():
    _, _, obstructions, _ = abstract_report()
    failures = []
    corner = (die[2] - keepout, die[3] - keepout, die[2], die[3])
    rest = [(die[0], die[1], die[2], corner[1]), (die[0], corner[1], corner[0], die[3])]
    layers = sorted({box[0] for box in obstructions}, key=lambda name: (name[0] != "M", name))
    covered = []
    for layer in [f"M{index}" for index in range(1, 9)]:
        boxes = [box[1:] for box in obstructions if box[0] == layer]
        if all(covers(boxes, area) for area in rest):
            covered.append(layer)
        else:
            failures.append(f"obstructions on {layer} do not cover the die outside the keep-out")
    inside = {layer: [clip(box[1:], corner) for box in obstructions if box[0] == layer and clip(box[1:], corner)]
              for layer in layers}
    closed = [layer for layer in layers if layer not in ("M8", "M9") and inside[layer]]
    opened = [layer for layer in layers if layer not in ("M8", "M9") and not inside[layer]]
    if closed:
        first = inside[closed[0]][0]
        failures.append(f"obstructions reach into the keep-out on {' '.join(closed)} (on {closed[0]} over "
                        f"{' '.join(f'{value:.3f}' for value in first)})")

    # the block's own M8 straps across the keep-out, and nothing else on M8 there
    straps = [clip(strap, corner) for strap in def_straps if clip(strap, corner)]
    for strap in straps:
        if not covers(inside.get("M8", []), strap):
            failures.append(f"the M8 strap at y {strap[1]:.3f} to {strap[3]:.3f} is not obstructed in the keep-out")
    bloated = [(left - STRAP_BLOAT, bottom - STRAP_BLOAT, right + STRAP_BLOAT, top + STRAP_BLOAT)
               for left, bottom, right, top in straps]
    for box in inside.get("M8", []):
        if not any(clip(box, area) == box for area in bloated):
            failures.append(f"the M8 obstruction over {' '.join(f'{value:.3f}' for value in box)} in the keep-out "
                            "is no strap of the final DEF")
    widths = sorted({round(strap[3] - strap[1], 3) for strap in straps})
    detail = (f"die outside the keep-out covered on {' '.join(covered) or 'no layer'}; keep-out ({keepout:g} x "
              f"{keepout:g} um, northeast) open on {' '.join(opened) or 'no layer'}, M8 there {len(inside.get('M8', []))} "
              f"shapes over the {len(straps)} straps of the final DEF ({'/'.join(f'{width:g}' for width in widths)} um wide)")
    return failures[:10], detail


# timing models, as the layout tool reported them
def read_model(case):
    text = read(reports / f"model_{case}.txt")
    library = re.search(r"^Library (\S+)", text, re.M)
    pins = dict(re.findall(r"^ (\S+) (input|output|power|ground)\b", text, re.M))
    arcs = re.findall(r"^ (\S+) -> (\S+)\n  (.+)$", text, re.M)
    clocks = read(reports / f"clocks_{case}.txt").split()
    return library.group(1) if library else None, pins, arcs, clocks


def read_timing(case):
    text = read(reports / f"timing_{case}.txt")
    values = {}
    for key in ("setup", "hold", "macros", "cells"):
        match = re.search(rf"^{key} (\S+)$", text, re.M)
        if not match:
            raise ValueError(f"timing_{case}.txt has no {key}")
        values[key] = float(match.group(1))
    values["clocks"] = re.search(r"^clocks (.*)$", text, re.M).group(1).split()
    values["periods"] = {name: float(period) for name, period in re.findall(r"^period (\S+) (\S+)$", text, re.M)}
    values["ports"] = {name: (direction, int(loads), drivers)
                       for name, direction, loads, drivers in re.findall(r"^port (\S+) (\S+) (\d+) ?(\S*)$", text, re.M)}
    values["unannotated"] = re.findall(r"^unannotated (\S+) (\S+) (\d+)$", text, re.M)
    values["annotation"] = dict((kind, int(count)) for kind, count in re.findall(r"^annotation (\S+) (\d+)$", text, re.M))
    return values


def sdc_statements(case):
    text = read(views / f"dnr_{case}.sdc")
    return [line for line in text.replace("\\\n", " ").splitlines() if line and not line.startswith("#")]


def untimed_checks(case):
    # the checks that the mode's constraints take off each port: false paths and constants
    inputs, outputs = {}, {}
    for statement in sdc_statements(case):
        if statement.startswith("set_case_analysis"):
            for name in re.findall(r"get_ports \{([^}]+)\}", statement):
                inputs.setdefault(name, set()).update(("setup", "hold"))
        if statement.startswith("set_false_path"):
            checks = {"setup"} if " -setup" in statement else {"hold"} if " -hold" in statement else {"setup", "hold"}
            start = re.search(r"-from (.*?)(-to|$)", statement)
            end = re.search(r"-to (.*)$", statement)
            if start:
                for name in re.findall(r"get_ports \{([^}]+)\}", start.group(1)):
                    inputs.setdefault(name, set()).update(checks)
            if end:
                for name in re.findall(r"get_ports \{([^}]+)\}", end.group(1)):
                    outputs.setdefault(name, set()).update(checks)
    return inputs, outputs


def check_model(case):
    def check():
        library, pins, arcs, lib_clocks = read_model(case)
        timing = read_timing(case)
        _, lef_pins, _, instance_pins = abstract_report()
        failures = []
        if library != f"dnr_{case}":
            failures.append(f"library {library}, not dnr_{case}")
        signals = {name: direction for name, direction in pins.items() if direction in ("input", "output")}
        ports = {name: direction for name, (direction, _, _) in timing["ports"].items()}
        if signals != ports:
            failures.append(f"pins differ from the netlist's ports: {sorted(set(signals.items()) ^ set(ports.items()))[:5]}")
        lef_signals = {name for name, value in lef_pins.items() if value[1] not in ("POWER", "GROUND")}
        if set(signals) != lef_signals:
            failures.append(f"pins differ from the abstract's: {sorted(set(signals) ^ lef_signals)[:5]}")
        if pins.get("VDD") != "power" or pins.get("VSS") != "ground":
            failures.append("no VDD power and VSS ground pins")
        if case == "func_slow" and set(instance_pins) != set(signals):
            failures.append("the tiny top's instance does not show the model's pins")

        # clock pins with their insertion delay
        clocks = timing["clocks"]
        if sorted(lib_clocks) != sorted(clocks):
            failures.append(f"clock pins {sorted(lib_clocks)}, while the mode's constraints clock {sorted(clocks)}")
        for clock in clocks:
            roles = {role for start, end, role in arcs if start == clock and end == clock}
            if not {"min clock tree path", "max clock tree path", "period", "width"} <= roles:
                failures.append(f"clock pin {clock} has {sorted(roles)}, without its insertion delay or pulse checks")

        # port budgets: every input that drives logic and every output that logic drives, unless the mode leaves it out
        untimed_inputs, untimed_outputs = untimed_checks(case)
        free_inputs = {name for name, checks in untimed_inputs.items() if checks == {"setup", "hold"}}
        free_outputs = {name for name, checks in untimed_outputs.items() if checks == {"setup", "hold"}}
        checked = 0
        for name, (direction, loads, drivers) in timing["ports"].items():
            if name in clocks:
                continue
            wanted = {"setup", "hold"} - untimed_inputs.get(name, set())
            if direction == "input" and loads and wanted:
                roles = {role for start, end, role in arcs if end == name and start in clocks}
                if not wanted <= roles:
                    failures.append(f"input {name} has {sorted(roles & wanted)} of the arcs {sorted(wanted)}")
                checked += 1
            if direction == "output" and not drivers.startswith("TIE") and name not in free_outputs:
                if not any(end == name and role in ("Reg Clk to Q", "combinational") for start, end, role in arcs):
                    failures.append(f"output {name} has no arc from a clock")
                checked += 1
        detail = (f"{len(signals)} pins, clocks {' '.join(lib_clocks)}, {checked} ports with budgets, "
                  f"{len(free_inputs)} inputs and {len(free_outputs)} outputs that the mode leaves untimed")
        return failures[:10], detail
    return check


# netlist, parasitics and constraints, as the timer read them
def check_netlist():
    timing = read_timing("func_slow")
    failures = []
    if timing["macros"] != MACROS:
        failures.append(f"{timing['macros']:.0f} macros linked, not {MACROS}")
    if read(views / "dnr.v") != read(Path(def_path).with_suffix(".v")):
        failures.append("the netlist is not the final one")
    return failures, f"{timing['cells']:.0f} cells linked, {timing['macros']:.0f} of them fakeram_256x128 instances"


def check_parasitics():
    failures = []
    unannotated = set()
    for case in CASES:
        timing = read_timing(case)
        label = case.replace("_", " ")
        if "unannotated" not in timing["annotation"]:
            failures.append(f"{label}: no annotation count")
        for pin, cell, loads in timing["unannotated"]:
            unannotated.add(pin)
            if int(loads) and not cell.startswith("TIE"):
                failures.append(f"{label}: {pin} of {cell} drives {loads} pins with no parasitics")
        if timing["annotation"].get("partially_unannotated"):
            failures.append(f"{label}: {timing['annotation']['partially_unannotated']} drivers partly annotated")
    return failures[:10], (f"every driven net annotated at both corners from one file; {len(unannotated)} drivers "
                           "without parasitics drive nothing or are tie cells or unread inputs")


def read_eco_table():
    table = {}
    for line in read(eco_path).splitlines()[1:]:
        mode, corner, setup, hold, *_ = line.split()
        table[(mode, corner)] = (float(setup), float(hold))
    return table


def read_signoff(name):
    # the figures of one sign-off configuration, or None where the record has no row of it
    rows = [line.split(",") for line in read(signoff_path).splitlines()[1:]]
    figures = {figure: value for configuration, figure, value in rows if configuration == name}
    if not figures:
        return None
    return tuple(float(figures[key]) * 1000 for key in ("setup_slack_ns", "hold_slack_ns", "period_ns"))


# The ECO stage times the speed grade, whose constraints differ from the product's only in the period of clk in func
# and mbist. The product's setup in those modes is held to its sign-off record alone: the grade's figure plus 50 ps
# would be wrong where the worst path is of hclk or tck. Its hold, which no check across a period sets (the
# crossings have none), and its scan modes, clk at 10 ns in both, are held to the stage's own figures.
ECO_FIGURES = {case: ["hold"] if case.split("_")[0] in GRADE_MODES else ["setup", "hold"] for case in PRODUCT}
ECO_FIGURES.update({case: ["setup", "hold"] for case in GRADE})


def check_eco(cases):
    def check():
        eco = read_eco_table()
        failures = []
        rows = []
        for case in cases:
            timing = read_timing(case)
            expected = dict(zip(["setup", "hold"], eco[tuple(case.split("_")[-2:])]))
            label = case.replace("_", " ")
            rows.append(f"{label} " + " ".join(f"{figure} {timing[figure]:+.1f}" for figure in ECO_FIGURES[case]))
            for figure in ECO_FIGURES[case]:
                if abs(timing[figure] - expected[figure]) > 0.1:
                    failures.append(f"{label}: {figure} {timing[figure]:+.2f} ps, where the ECO stage timed "
                                    f"{expected[figure]:+.1f}")
        return failures, f"within 0.1 ps of the ECO stage (ps): {', '.join(rows)}"
    return check


def check_signoff(name, cases):
    def check():
        period = read_timing(cases[0])["periods"].get("clk")
        if period is None:
            raise ValueError(f"timing_{cases[0]}.txt has no period of clk")
        worst_setup = min(read_timing(case)["setup"] for case in cases if case.endswith("_slow"))
        worst_hold = min(read_timing(case)["hold"] for case in cases)
        detail = f"{name}: clk {period:g} ps, worst setup {worst_setup:+.1f} ps and hold {worst_hold:+.1f} ps"
        figures = read_signoff(name)
        if figures is None:
            return [f"the sign-off record has no row of the configuration {name}, so these views are not compared "
                    "with sign-off"], detail
        signoff_setup, signoff_hold, signoff_period = figures
        failures = []
        if abs(period - signoff_period) > 0.05:
            failures.append(f"clk at {period:g} ps in {cases[0].replace('_', ' ')}, where sign-off ran it at "
                            f"{signoff_period:g}")
        if abs(worst_setup - signoff_setup) > SIGNOFF_SETUP_MARGIN or abs(worst_hold - signoff_hold) > SIGNOFF_HOLD_MARGIN:
            failures.append(f"worst setup {worst_setup:+.1f} ps and hold {worst_hold:+.1f} ps, where sign-off read "
                            f"{signoff_setup:+.1f} and {signoff_hold:+.1f}")
        return failures, f"{detail}, where sign-off read {signoff_setup:+.1f} and {signoff_hold:+.1f}"
    return check


# scan chain definition
def check_chains():
    text = read(views / "dnr.chains")
    netlist = read(views / "dnr.v")
    cells = dict((name, cell) for cell, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", netlist, re.M))
    failures = []
    chains = []
    excluded = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 7:
            chains.append((fields, []))
        elif fields[0] in ("flop", "lockup") and len(fields) == 4 and chains:
            chains[-1][1].append(fields)
        elif fields[0] == "excluded" and len(fields) >= 5:
            excluded.append(fields)
        else:
            failures.append(f"line {number} is not understood: {line[:60]}")
    if len(chains) != CHAINS:
        failures.append(f"{len(chains)} chains, not {CHAINS}")
    on_chain = set()
    lengths = []
    for index, (header, elements) in enumerate(chains):
        _, chain, scan_in, scan_out, flops, lockups, _ = header
        if [chain, scan_in, scan_out] != [str(index), f"scan_in[{index}]", f"scan_out[{index}]"]:
            failures.append(f"chain {index} is headed {' '.join(header[:4])}")
        counted = [sum(kind == "flop" for kind, *_ in elements), sum(kind == "lockup" for kind, *_ in elements)]
        if counted != [int(flops), int(lockups)]:
            failures.append(f"chain {index} lists {counted} flops and lockups against its header {flops} {lockups}")
        lengths.append(counted[0])
        for kind, name, cell, _ in elements:
            if cells.get(name) != cell:
                failures.append(f"chain {index}: {name} is no {cell} of the netlist")
            on_chain.add(name)
    for _, name, cell, _, *reason in excluded:
        if cells.get(name) != cell or not reason:
            failures.append(f"excluded {name} is no {cell} of the netlist or has no reason")
    flops = {name for name, cell in cells.items() if re.match(r"(DFF|SDF)", cell)}
    left = flops - on_chain - {fields[1] for fields in excluded}
    if left:
        failures.append(f"{len(left)} flops neither on a chain nor excluded, e.g. {sorted(left)[:3]}")
    units = sorted({re.split(r"[./]", fields[1])[0] for fields in excluded})
    detail = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{len(on_chain) - sum(lengths)} lockup latches, {len(excluded)} flops excluded ({', '.join(units)})")
    return failures[:10], detail


def check_gds():
    text = read(reports / "gds.txt")
    failures = [line[5:] for line in text.splitlines() if line.startswith("FAIL")]
    if "gds read-back passed" not in text and not failures:
        failures.append("the GDS read-back gave no verdict")
    box = re.search(r"^bounding box (.*)$", text, re.M)
    return failures, f"top cell dnr, bounding box {box.group(1) if box else 'not read'}, the file that sign-off judged"


run("GDS", "KLayout", check_gds)
run("LEF", "outline", check_outline)
run("LEF", "pins", check_pins)
run("LEF", "supply", check_supply)
run("LEF", "obstructions", check_obstructions)
for case in CASES:
    run("Liberty", case.replace("_", " "), check_model(case))
run("netlist", "timer link", check_netlist)
run("SPEF", "timer", check_parasitics)
run("SDC", "ECO stage", check_eco(PRODUCT))
run("SDC", "sign-off", check_signoff("dnr", PRODUCT))
run("SDC", "grade ECO stage", check_eco(GRADE))
run("SDC", "grade sign-off", check_signoff("dnr-grade", GRADE_SIGNOFF))
run("chains", "netlist", check_chains)

failed = 0
for view, check, failures, detail in results:
    print(f"{'FAIL' if failures else 'PASS'}  {view:8} {check:14} {detail}")
    for failure in failures:
        print(f"      {failure}")
    failed += bool(failures)
print(f"views check {'failed' if failed else 'passed'}: {len(results) - failed} of {len(results)} read-backs passed")
sys.exit(1 if failed else 0)
