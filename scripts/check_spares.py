#!/usr/bin/env python3
"""Reach of the spare cells and spacing of the revision cell pairs in a placed or final DEF."""
import argparse
import collections
import math
import os
import re
import sys

from def_reader import MACRO_HEIGHT, PHYSICAL_CELLS, cell_size, read_def, read_lef_sizes

SPARE_TYPES = ["inv", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "xor2", "xnor2", "fa", "ao22", "buf",
               "sdfh"]
SPARE_NAME = re.compile(r"spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
REVISION_MASTERS = {"TIEHIx1_ASAP7_75t_R": "high", "TIELOx1_ASAP7_75t_R": "low"}
# rev at the start of a name part, so that ties of registers such as prev_x are not taken for revision cells
REVISION_NAME = re.compile(r"(?:^|[._])rev")
REVISION_BITS = 12
GRID_PITCH = 10.0


def centre(sizes, cell, x, y, orient, dbu):
    width, height = cell_size(sizes, cell, orient)
    return x / dbu + width / 2, y / dbu + height / 2


class SpareGrid:
    """Nearest spare of one type by Manhattan distance, for all cells of one grid square at a time."""

    def __init__(self, spares, pitch):
        self.pitch = pitch
        self.bins = collections.defaultdict(list)
        for spare in spares:
            self.bins[self.key(spare[0], spare[1])].append(spare)
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.extent = (min(columns), min(rows), max(columns), max(rows))

    def key(self, x, y):
        return math.floor(x / self.pitch), math.floor(y / self.pitch)

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for offset in range(-radius, radius + 1):
            yield column + offset, row - radius
            yield column + offset, row + radius
        for offset in range(-radius + 1, radius):
            yield column - radius, row + offset
            yield column + radius, row + offset

    def candidates(self, column, row):
        # every spare that can be the nearest to some point of the square
        x0, y0 = column * self.pitch, row * self.pitch
        x1, y1 = x0 + self.pitch, y0 + self.pitch
        reach = max(column - self.extent[0], self.extent[2] - column, row - self.extent[1], self.extent[3] - row)
        bound = math.inf
        found = []
        for radius in range(reach + 1):
            for key in self.ring(column, row, radius):
                for spare in self.bins.get(key, ()):
                    x, y = spare[0], spare[1]
                    bound = min(bound, max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)))
                    found.append(spare)
            if radius * self.pitch >= bound:
                break
        return [spare for spare in found
                if max(x0 - spare[0], 0, spare[0] - x1) + max(y0 - spare[1], 0, spare[1] - y1) <= bound]


def worst_distance(grid, squares):
    worst = (-1.0, None)
    for (column, row), cells in squares.items():
        near = [(x, y) for x, y, _ in grid.candidates(column, row)]
        for cell in cells:
            x, y = cell[0], cell[1]
            distance = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in near)
            if distance > worst[0]:
                worst = (distance, cell)
    return worst


def nearest(spares, x, y):
    return min(spares, key=lambda spare: abs(x - spare[0]) + abs(y - spare[1]))


def check_spares(design, sizes, limit, share_limits, failures):
    dbu = design["dbu"]
    spares = collections.defaultdict(list)
    masters = collections.defaultdict(set)
    clusters = set()
    ties = []
    spare_area = 0.0
    tie_area = 0.0
    cells = []
    cell_area = 0.0
    for name, cell, x, y, orient in design["components"]:
        width, height = cell_size(sizes, cell, orient)
        if height > MACRO_HEIGHT or PHYSICAL_CELLS.match(cell):
            continue
        spare = SPARE_NAME.match(name)
        if name.startswith("spare_") and spare is None:
            failures.append(f"unparsed spare name {name}")
            continue
        if spare is None:
            cells.append((*centre(sizes, cell, x, y, orient, dbu), name))
            cell_area += width * height
            continue
        cluster, kind, _ = spare.groups()
        clusters.add(cluster)
        if kind == "tie":
            ties.append(name)
            tie_area += width * height
            continue
        if kind not in SPARE_TYPES:
            failures.append(f"spare {name} of unknown type {kind}")
            continue
        spares[kind].append((*centre(sizes, cell, x, y, orient, dbu), name))
        masters[kind].add(cell)
        spare_area += width * height

    # the share counts the spares' tie cells with the spares
    spare_count = sum(len(found) for found in spares.values())
    share = 100 * (spare_area + tie_area) / cell_area if cell_area else 0.0
    print(f"spares: {spare_count} cells and {len(ties)} tie cells in {len(clusters)} clusters, "
          f"{spare_area:.1f} + {tie_area:.1f} = {spare_area + tie_area:.1f} um2")
    print(f"standard cells without spares: {len(cells)} cells, {cell_area:.1f} um2")
    print(f"spare share: {share:.2f}% (limits {share_limits[0]:g}% to {share_limits[1]:g}%)")
    if spare_count == 0:
        failures.append("no spare cell in the DEF")
    if not cells:
        failures.append("no standard cell in the DEF")
    if not share_limits[0] <= share <= share_limits[1]:
        failures.append(f"spare share {share:.2f}% outside {share_limits[0]:g}% to {share_limits[1]:g}%")
    if spare_count == 0 or not cells:
        return

    # clusters in each placement bound against the unit cells it holds
    if design["regions"]:
        print()
        print(f"{'bound':8} {'unit cells':>10} {'clusters':>8} {'per 1000 cells':>14}")
        centres = collections.defaultdict(list)
        for found in spares.values():
            for x, y, name in found:
                centres[SPARE_NAME.match(name).group(1)].append((x, y))
        for region, boxes in design["regions"].items():
            members = len(design["groups"].get(region, ()))
            inside = 0
            for points in centres.values():
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                inside += any(box[0] <= x * dbu <= box[2] and box[1] <= y * dbu <= box[3] for box in boxes)
            print(f"{region:8} {members:10d} {inside:8d} {1000 * inside / members if members else 0:14.2f}")

    squares = collections.defaultdict(list)
    for cell in cells:
        squares[(math.floor(cell[0] / GRID_PITCH), math.floor(cell[1] / GRID_PITCH))].append(cell)
    print()
    print(f"{'type':6} {'master':22} {'spares':>6} {'worst um':>9}  cell farthest from a spare of the type "
          f"(x, y um), nearest spare")
    for kind in SPARE_TYPES:
        if not spares[kind]:
            print(f"{kind:6} {'-':22} {0:6d} {'-':>9}")
            failures.append(f"no spare of type {kind}")
            continue
        distance, (x, y, name) = worst_distance(SpareGrid(spares[kind], GRID_PITCH), squares)
        spare = nearest(spares[kind], x, y)
        print(f"{kind:6} {','.join(sorted(masters[kind])):22} {len(spares[kind]):6d} {distance:9.2f}  "
              f"{name} ({x:.2f}, {y:.2f}), {spare[2]}")
        if distance > limit:
            failures.append(f"{kind}: {name} is {distance:.2f} um from the nearest spare, over {limit:g} um")


def check_revision(design, sizes, pair_limit, failures):
    dbu = design["dbu"]
    places = {}
    pairs = collections.defaultdict(dict)
    for name, cell, x, y, orient in design["components"]:
        places[name] = centre(sizes, cell, x, y, orient, dbu)
        side = REVISION_MASTERS.get(cell)
        if side is None or not REVISION_NAME.search(name):
            continue
        pair = re.sub(r"\.?u_(high|low)$", "", name)
        if pair == name or not name.endswith("u_" + side) or side in pairs[pair]:
            failures.append(f"revision cell {name} ({cell}) pairs with no other cell")
            continue
        pairs[pair][side] = name
    for name, x, y in design["pins"]:
        places[("PIN", name)] = (x / dbu, y / dbu)

    # the bit's load is on the net of whichever cell gives its value
    members = {name for pair in pairs.values() for name in pair.values()}
    loads = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        drivers = [inst for inst, _ in connections if inst in members]
        for driver in drivers:
            loads[driver] += [("PIN", pin) if inst == "PIN" else inst for inst, pin in connections if inst != driver]

    print()
    print(f"revision pairs: {len(pairs)} (expected {REVISION_BITS})")
    if len(pairs) != REVISION_BITS:
        failures.append(f"{len(pairs)} revision pairs, not {REVISION_BITS}")
    if not pairs:
        return
    print(f"{'pair':40} {'apart um':>8} {'value':>5} {'to load um':>10}  load")
    for pair in sorted(pairs):
        cells = pairs[pair]
        if set(cells) != {"high", "low"}:
            failures.append(f"revision pair {pair} has only its {' and '.join(cells)} cell")
            continue
        (high_x, high_y), (low_x, low_y) = places[cells["high"]], places[cells["low"]]
        apart = abs(high_x - low_x) + abs(high_y - low_y)
        connected = [side for side in ("high", "low") if loads[cells[side]]]
        if len(connected) != 1:
            print(f"{pair:40} {apart:8.2f} {'-':>5} {'-':>10}  {len(connected)} cells of the pair have a load")
            failures.append(f"revision pair {pair}: {len(connected)} of its cells have a load, not one")
        else:
            driver = cells[connected[0]]
            (driver_x, driver_y) = places[driver]
            reach = {load: abs(places[load][0] - driver_x) + abs(places[load][1] - driver_y) for load in loads[driver]}
            farthest = max(reach, key=reach.get)
            distance = reach[farthest]
            load_name = farthest if isinstance(farthest, str) else f"port {farthest[1]}"
            print(f"{pair:40} {apart:8.2f} {int(connected[0] == 'high'):5d} {distance:10.2f}  {load_name}")
        if apart > pair_limit:
            failures.append(f"revision pair {pair} is {apart:.2f} um apart, over {pair_limit:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--distance", type=float, default=20.0, help="worst distance to a spare of each type, um")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0), help="spare area in %% of the rest")
    parser.add_argument("--pair", type=float, default=5.0, help="distance between the two cells of a revision bit")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        sys.exit(f"FAIL no DEF {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    failures = []
    check_spares(design, sizes, args.distance, args.share, failures)
    check_revision(design, sizes, args.pair, failures)
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS every standard cell within {args.distance:g} um of a spare of each type, "
          f"revision pairs within {args.pair:g} um")


if __name__ == "__main__":
    main()
