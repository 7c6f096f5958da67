#!/usr/bin/env python3
"""Setup endpoints and worst paths of scripts/setup_paths.tcl as a histogram, margin counts and a table of causes.

usage: setup_paths.py RECORDS [--examples N]
"""
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

BIN_PS = 10
TOP_PS = 200
MARGINS_PS = (50, 100)
TARGET_PS = 50

PATH_FIELDS = [
    ("rank", int), ("slack", float), ("arrival", float), ("launch_latency", float), ("capture_latency", float),
    ("crpr", float), ("uncertainty", float), ("setup", float), ("cell_count", int), ("hold_count", int),
    ("hold_delay", float), ("wire_delay", float), ("distance", float), ("span", float), ("length", float),
    ("routed_nets", int), ("estimated_nets", int), ("launch_x", float), ("launch_y", float), ("capture_x", float),
    ("capture_y", float), ("launch_owner", str), ("capture_owner", str),
    ("startpoint", str), ("endpoint", str),
]
CELL_FIELDS = [("rank", int), ("instance", str), ("master", str), ("delay", float), ("input_wire", float)]
ROLES = {"setup", "output setup", "latch setup", "recovery"}

CAUSES = ("hold buffers", "wire length", "logic depth", "clock lag")
# the fix that each cause asks for, and whether the layout alone can make it
REMEDY = {
    "hold buffers": ("hold repair that keeps its buffers off func-critical paths", "layout"),
    "wire length": ("placement that keeps launch and capture close", "layout"),
    "logic depth": ("fewer levels of logic between the registers", "logic"),
    "clock lag": ("clock tree with a deeper shared trunk, or useful skew", "layout"),
}


class RecordError(Exception):
    pass


def convert(fields, spec, number):
    if len(fields) != len(spec):
        raise RecordError(f"line {number}: {len(fields)} fields where {len(spec)} were expected")
    record = {}
    for value, (name, kind) in zip(fields, spec):
        try:
            record[name] = kind(value)
        except ValueError:
            raise RecordError(f"line {number}: {name} is not a number: {value!r}")
    return record


def read(path):
    run, endpoints, paths = {}, [], []
    worst = end = None
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        if end is not None:
            raise RecordError(f"line {number}: text after the end line")
        fields = line.split("\t")
        kind, rest = fields[0], fields[1:]
        if kind == "run":
            if len(rest) != 2:
                raise RecordError(f"line {number}: run line with {len(rest)} fields")
            run[rest[0]] = rest[1]
        elif kind == "worst":
            worst = convert(rest, [("slack", float)], number)["slack"]
        elif kind == "endpoint":
            record = convert(rest, [("slack", float), ("role", str), ("pin", str), ("startpoint", str)], number)
            if record["role"] not in ROLES:
                raise RecordError(f"line {number}: unknown check role {record['role']!r}")
            endpoints.append(record)
        elif kind == "path":
            record = convert(rest, PATH_FIELDS, number)
            if record["rank"] != len(paths) + 1:
                raise RecordError(f"line {number}: path {record['rank']} out of order")
            record["cells"] = []
            paths.append(record)
        elif kind == "cell":
            record = convert(rest, CELL_FIELDS, number)
            if not paths or record["rank"] != paths[-1]["rank"]:
                raise RecordError(f"line {number}: cell of path {record['rank']} outside its path")
            paths[-1]["cells"].append(record)
        elif kind == "end":
            end = convert(rest, [("endpoints", int), ("paths", int)], number)
        else:
            raise RecordError(f"line {number}: unknown record {kind!r}")

    if end is None:
        raise RecordError("no end line, so the records are cut short")
    for name in ("database", "parasitics", "mode", "corner"):
        if name not in run:
            raise RecordError(f"no run line for {name}")
    if worst is None:
        raise RecordError("no worst slack")
    if not endpoints:
        raise RecordError("no endpoints")
    if end["endpoints"] != len(endpoints) or end["paths"] != len(paths):
        raise RecordError(f"end line counts {end['endpoints']} endpoints and {end['paths']} paths, "
                          f"the records hold {len(endpoints)} and {len(paths)}")
    if not paths:
        raise RecordError("no worst paths")
    for path in paths:
        if len(path["cells"]) != path["cell_count"]:
            raise RecordError(f"path {path['rank']} counts {path['cell_count']} cells and lists {len(path['cells'])}")
    lowest = min(point["slack"] for point in endpoints)
    if abs(lowest - worst) > 0.001:
        raise RecordError(f"worst endpoint {lowest} ps differs from the timer's worst slack {worst} ps")
    return run, endpoints, paths


def unit(owner):
    """The unit of an instance: u_core's units by their own name, the top's by theirs."""
    if owner == "port":
        return "port"
    parts = owner.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def part(owner):
    """The unit and the group below it, with indices dropped (u_core.u_pool.engine)."""
    parts = owner.split(".")
    depth = 2 if parts[0] == "u_core" else 1
    if len(parts) <= depth + 1:
        return unit(owner)
    return unit(owner) + "." + re.sub(r"\[\d+\]", "", parts[depth])


def is_hold(cell):
    return re.fullmatch(r"hold\d+", cell["instance"]) is not None


def is_repeater(cell):
    # buffers and inverters that the layout tool added carry no hierarchy in their names
    return "." not in cell["instance"] and re.match(r"(BUF|INV|HB)", cell["master"]) is not None and not is_hold(cell)


def split_delay(path):
    """Data-path delay by kind: hold buffers, layout repeaters with wires, and logic."""
    hold = sum(c["delay"] + c["input_wire"] for c in path["cells"] if is_hold(c))
    repeaters = sum(c["delay"] + c["input_wire"] for c in path["cells"] if is_repeater(c))
    logic_cells = [c for c in path["cells"] if not is_hold(c) and not is_repeater(c)]
    logic = sum(c["delay"] for c in logic_cells)
    logic_wire = sum(c["input_wire"] for c in logic_cells)
    last_wire = path["wire_delay"] - sum(c["input_wire"] for c in path["cells"])
    return {
        "hold": hold,
        "wire": repeaters + logic_wire + last_wire,
        "logic": logic,
        "levels": len(logic_cells),
        "lag": path["launch_latency"] - path["capture_latency"] - path["crpr"],
    }


def quartile(values, which):
    return statistics.quantiles(values, n=4, method="inclusive")[which - 1]


def classify(paths):
    """Each path's gain by cause against the better quarter of the worst paths, and its main cause."""
    for path in paths:
        path.update(split_delay(path))
    thresholds = {
        "wire": quartile([p["wire"] for p in paths], 1),
        "logic": quartile([p["logic"] for p in paths], 1),
    }
    for path in paths:
        gains = {
            "hold buffers": path["hold"],
            "wire length": max(0.0, path["wire"] - thresholds["wire"]),
            "logic depth": max(0.0, path["logic"] - thresholds["logic"]),
            "clock lag": max(0.0, path["lag"]),
        }
        path["gains"] = gains
        path["cause"] = max(CAUSES, key=lambda cause: (gains[cause], -CAUSES.index(cause)))
        layout = gains["hold buffers"] + gains["wire length"] + gains["clock lag"]
        path["layout_slack"] = path["slack"] + layout
        path["logic_limited"] = path["layout_slack"] < TARGET_PS
    return thresholds


def histogram(endpoints):
    bins = Counter()
    for point in endpoints:
        if point["slack"] < 0:
            bins["below 0"] += 1
        elif point["slack"] >= TOP_PS:
            bins[f"{TOP_PS} and over"] += 1
        else:
            low = int(point["slack"] // BIN_PS) * BIN_PS
            bins[f"{low} to {low + BIN_PS}"] += 1
    order = ["below 0"] + [f"{low} to {low + BIN_PS}" for low in range(0, TOP_PS, BIN_PS)] + [f"{TOP_PS} and over"]
    return [(label, bins[label]) for label in order]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("records")
    parser.add_argument("--examples", type=int, default=3)
    arguments = parser.parse_args()
    try:
        run, endpoints, paths = read(arguments.records)
    except (RecordError, OSError) as problem:
        print(f"FAIL {arguments.records}: {problem}", file=sys.stderr)
        return 1

    print(f"database   {run['database']}")
    print(f"parasitics {run['parasitics']}")
    print(f"mode {run['mode']}, corner {run['corner']}, {len(endpoints)} endpoints, "
          f"worst {min(p['slack'] for p in endpoints):.1f} ps")
    print()

    print(f"slack histogram, every endpoint (ps)")
    for label, count in histogram(endpoints):
        print(f"  {label:>14}  {count:6d}")
    print()

    print("endpoints under each margin, by check")
    roles = sorted({p["role"] for p in endpoints})
    print("  " + f"{'check':<14}" + "".join(f"{'< +' + str(m):>9}" for m in MARGINS_PS) + f"{'all':>9}")
    for role in roles + ["every"]:
        chosen = [p for p in endpoints if role in ("every", p["role"])]
        counts = "".join(f"{sum(p['slack'] < m for p in chosen):9d}" for m in MARGINS_PS)
        print(f"  {role:<14}{counts}{len(chosen):9d}")
    print()

    print(f"endpoints under +{MARGINS_PS[-1]} ps by capture and launch unit")
    pairs = Counter()
    for point in endpoints:
        if point["slack"] < MARGINS_PS[-1]:
            launch = point["startpoint"].rsplit("/", 1)[0] if "/" in point["startpoint"] else "port"
            capture = point["pin"].rsplit("/", 1)[0] if "/" in point["pin"] else "port"
            pairs[(part(launch), part(capture), point["slack"] < MARGINS_PS[0])] += 1
    merged = defaultdict(lambda: [0, 0])
    for (launch, capture, tight), count in pairs.items():
        merged[(launch, capture)][0 if tight else 1] += count
    print(f"  {'launch':<32} {'capture':<32} {'< +50':>7} {'+50..100':>9}")
    for (launch, capture), (tight, loose) in sorted(merged.items(), key=lambda item: -sum(item[1])):
        print(f"  {launch:<32} {capture:<32} {tight:7d} {loose:9d}")
    print()

    thresholds = classify(paths)
    print(f"worst {len(paths)} paths: main cause")
    print(f"  wire length counts from {thresholds['wire']:.1f} ps of repeater and wire delay, "
          f"logic depth from {thresholds['logic']:.1f} ps of logic delay")
    print(f"  (the lower quartiles of the {len(paths)} paths); hold buffers and clock lag count from zero")
    print(f"  {'cause':<14} {'paths':>5} {'worst':>8} {'mean gain':>10} {'logic-limited':>14}  limited by, fix")
    for cause in CAUSES:
        chosen = [p for p in paths if p["cause"] == cause]
        if not chosen:
            print(f"  {cause:<14} {0:5d}")
            continue
        gain = statistics.mean(p["gains"][cause] for p in chosen)
        limited = sum(p["logic_limited"] for p in chosen)
        print(f"  {cause:<14} {len(chosen):5d} {min(p['slack'] for p in chosen):8.1f} {gain:10.1f} {limited:14d}  "
              f"{REMEDY[cause][1]}, {REMEDY[cause][0]}")
    print()

    print("worst paths, gains by cause (ps)")
    print(f"  {'rank':>4} {'slack':>7} {'hold':>6} {'wire':>6} {'logic':>6} {'lag':>6} {'levels':>6} {'dist um':>8} "
          f"{'len um':>7} {'layout':>7}  cause, launch -> capture")
    for path in paths:
        gains = path["gains"]
        print(f"  {path['rank']:4d} {path['slack']:7.1f} {path['hold']:6.1f} {path['wire']:6.1f} {path['logic']:6.1f} "
              f"{path['lag']:6.1f} {path['levels']:6d} {path['distance']:8.1f} {path['length']:7.1f} "
              f"{path['layout_slack']:7.1f}  {path['cause']}, {part(path['launch_owner'])} -> "
              f"{part(path['capture_owner'])}")
    print()

    print(f"paths by unit and cause")
    by_unit = Counter((part(p["launch_owner"]), part(p["capture_owner"]), p["cause"]) for p in paths)
    for (launch, capture, cause), count in by_unit.most_common():
        print(f"  {count:4d}  {launch} -> {capture}, {cause}")
    print()

    masters = Counter(c["master"] for p in paths for c in p["cells"] if is_hold(c))
    print("hold buffers on the worst paths: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    print()

    for cause in CAUSES:
        chosen = [p for p in paths if p["cause"] == cause][:arguments.examples]
        for path in chosen:
            print(f"{cause}: path {path['rank']}, slack {path['slack']:.1f} ps, {path['startpoint']} -> {path['endpoint']}")
            print(f"  launch {path['launch_latency']:.1f}, capture {path['capture_latency']:.1f}, "
                  f"credit {path['crpr']:.1f}, arrival {path['arrival']:.1f}, distance {path['distance']:.1f} um, "
                  f"nets {path['length']:.1f} um")
            for cell in path["cells"]:
                kind = "hold" if is_hold(cell) else "repeater" if is_repeater(cell) else "logic"
                print(f"    {cell['delay'] + cell['input_wire']:7.1f}  {kind:<8} {cell['instance']} ({cell['master']})")
        if chosen:
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
