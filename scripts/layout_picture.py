#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the standard cells coloured by unit.

Needs a Python with KLayout's module (klayout.db and klayout.lay).
"""
import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_spares import REVISION_MASTERS, REVISION_NAME, SPARE_NAME
from def_reader import MACRO_HEIGHT, PHYSICAL_CELLS, cell_size, read_def, read_lef_sizes

# legend label, colour and instance prefixes, the first five in the order of the pixel data
UNITS = [
    ("input and front end", 0x2060d8, ["u_core.u_input", "u_core.u_frontend", "u_core.u_slot", "u_core.u_slot_pipe"]),
    ("line buffers and their control", 0x10c0d0, ["u_core.u_linebuf", "u_lb0", "u_lb1", "u_lb2", "u_lb3"]),
    ("transform pool", 0x3ca03c, ["u_core.u_pool"]),
    ("overlap-add", 0xf08c10, ["u_core.u_ola"] + [f"u_ps{bank}" for bank in range(8)]),
    ("normalize and output FIFO", 0xd82020, ["u_core.u_normalize", "u_core.u_outfifo"]),
    ("register bank", 0x8c5cc8, ["u_regs", "u_core.u_cfg", "u_core.u_status"]),
    ("TAP and MBIST", 0xf060c0, ["u_tap", "u_mbist"]),
]
FLOW_STEPS = 5
CLASSES = {
    "clock": ("clock tree buffers", 0x000000),
    "hold": ("hold buffers", 0xa0a0a0),
    "glue": ("other cells with no unit", 0x606060),
    "physical": ("fill, tap and decap cells", 0xeeeeee),
    "spare": ("spare cells", 0xffd400),
    "revision": ("revision cells", 0xffffff),
}
# spare clusters and revision cells are far smaller than a pixel, so they are drawn as markers of this size
MARKER = 4.0
MACRO_COLOUR = 0xd0d0dc
KEEPOUT_COLOUR = 0xc00000

# pin groups, matched in this order (hclk before the AHB pins)
PIN_GROUPS = [
    ("pixel input", 0x2060d8, r"s_axis_"),
    ("pixel output", 0xd82020, r"m_axis_"),
    ("clk, rst_n, hclk", 0x000000, r"(clk|hclk|rst_n)$"),
    ("AHB and irq", 0x8c5cc8, r"(h|irq)"),
    ("JTAG", 0xf060c0, r"(tck|tms|tdi|tdo|trst_n)$"),
    ("scan_in, scan_out, scan_en", 0x8b5a2b, r"scan_"),
]
UNCONNECTED = ("unconnected", 0xa0a0a0)

CLOCK_NAMES = re.compile(r"clkbuf|hclk_balance|.*_clock_buffer$")

# The view's own font has a fixed size in pixels. At either picture width below a character is about 5 um wide
# and a line 9 um high, so the labels keep their places in both pictures.
CHARACTER = 5.0
LINE = 9.0
FONT_SIZES = {800: 1, 2050: 5}


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix + ".") for prefix in prefixes):
            return index
    return None


def classify(design):
    classes = {}
    open_cells = set()
    for name, cell, *_ in design["components"]:
        unit = unit_of(name)
        if PHYSICAL_CELLS.match(cell):
            classes[name] = "physical"
        elif SPARE_NAME.match(name):
            classes[name] = "spare"
        elif cell in REVISION_MASTERS and REVISION_NAME.search(name):
            classes[name] = "revision"
        elif unit is not None:
            classes[name] = unit
        elif CLOCK_NAMES.match(name):
            classes[name] = "clock"
        elif name.startswith("hold"):
            classes[name] = "hold"
        else:
            open_cells.add(name)
    prefixed = {name for name, kind in classes.items() if isinstance(kind, int)}

    # a cell without a unit takes the unit of most cells on its nets, in rounds so that chains of buffers fill in
    neighbours = collections.defaultdict(list)
    for members in design["nets"].values():
        cells = [inst for inst, _ in members if inst != "PIN"]
        for inst in cells:
            if inst in open_cells:
                neighbours[inst].extend(other for other in cells if other != inst)
    while open_cells:
        decided = {}
        for inst in open_cells:
            votes = collections.Counter(classes[other] for other in neighbours[inst]
                                        if isinstance(classes.get(other), int))
            if votes:
                best = max(votes.values())
                decided[inst] = min(unit for unit, count in votes.items() if count == best)
        if not decided:
            break
        classes.update(decided)
        open_cells -= decided.keys()
    for inst in open_cells:
        classes[inst] = "glue"
    return classes, prefixed


def cell_box(sizes, cell, x, y, orient, dbu):
    width, height = cell_size(sizes, cell, orient)
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.dbu = dbu
        self.layers = []

    # layers made first are drawn on top
    def layer(self, colour, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, colour if frame is None else frame, pattern, width))
        return index

    def point(self, x, y):
        return db.Point(round(x * self.dbu), round(y * self.dbu))

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.Box(self.point(x1, y1), self.point(x2, y2)))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.Polygon([self.point(x, y) for x, y in points]))

    def line(self, layer, points, width):
        self.top.shapes(layer).insert(db.Path([self.point(x, y) for x, y in points], round(width * self.dbu)))

    def text(self, layer, string, x, y, halign="left", valign="center", font=0, size=LINE, rotate=False):
        text = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, self.point(x, y)))
        text.size = round(size * self.dbu)
        text.font = font
        text.halign = {"left": db.Text.HAlignLeft, "center": db.Text.HAlignCenter,
                       "right": db.Text.HAlignRight}[halign]
        text.valign = {"bottom": db.Text.VAlignBottom, "center": db.Text.VAlignCenter,
                       "top": db.Text.VAlignTop}[valign]
        self.top.shapes(layer).insert(text)

    def arrow(self, layer, start, end, width, head):
        (x1, y1), (x2, y2) = start, end
        length = math.hypot(x2 - x1, y2 - y1)
        ux, uy = (x2 - x1) / length, (y2 - y1) / length
        neck = (x2 - ux * head, y2 - uy * head)
        self.line(layer, [start, neck], width)
        self.polygon(layer, [(x2, y2), (neck[0] - uy * head / 2, neck[1] + ux * head / 2),
                             (neck[0] + uy * head / 2, neck[1] - ux * head / 2)])

    def save(self, images, view_box):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("apply-text-trans", "true")
        for index, colour, frame, pattern, width in reversed(self.layers):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        for path, width in images:
            view.set_config("default-font-size", str(FONT_SIZES[width]))
            height = round(width * view_box.height() / view_box.width())
            view.save_image_with_options(path, width, height, 0, 3, 0, view_box, False)


def pin_group(name):
    for index, (_, _, pattern) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    sys.exit(f"pin {name} is in no pin group")


def runs(positions, gap):
    result = []
    for position in sorted(positions):
        if result and position - result[-1][-1] <= gap:
            result[-1].append(position)
        else:
            result.append([position])
    return result


def draw(design, sizes, classes, keepout):
    dbu = design["dbu"]
    die_x1, die_y1, die_x2, die_y2 = [value / dbu for value in design["die"]]
    picture = Picture(dbu)
    label = picture.layer(0x000000)
    badge = picture.layer(0xffffff, frame=0x000000, width=2)
    flow = picture.layer(0x000000)
    casing = picture.layer(0xffffff)
    macro_label = picture.layer(0x000000, width=2)
    keepout_layer = picture.layer(KEEPOUT_COLOUR, pattern=5, width=2)
    macro_layer = picture.layer(MACRO_COLOUR, frame=0x505060)
    pin_layers = [picture.layer(colour) for _, colour, _ in PIN_GROUPS]
    unconnected_layer = picture.layer(UNCONNECTED[1])
    revision_layer = picture.layer(CLASSES["revision"][1], frame=0x000000, width=2)
    spare_layer = picture.layer(CLASSES["spare"][1], frame=0x000000)
    # buffers of the clock tree over the units, hold buffers and the rest under them
    class_layers = {"clock": picture.layer(CLASSES["clock"][1])}
    unit_layers = [picture.layer(colour) for _, colour, _ in UNITS]
    for kind in ("glue", "hold", "physical"):
        class_layers[kind] = picture.layer(CLASSES[kind][1])
    die_layer = picture.layer(0xffffff, frame=0x000000)
    picture.box(die_layer, die_x1, die_y1, die_x2, die_y2)

    # cells
    regions = collections.defaultdict(db.Region)
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    clusters = collections.defaultdict(db.Box)
    for name, cell, x, y, orient in design["components"]:
        box = cell_box(sizes, cell, x, y, orient, dbu)
        if sizes[cell][1] > MACRO_HEIGHT:
            picture.top.shapes(macro_layer).insert(box)
            picture.text(macro_label, name, box.center().x / dbu, box.center().y / dbu, "center", "center",
                         font=2, size=7.0, rotate=True)
            continue
        kind = classes[name]
        if kind == "spare":
            clusters[SPARE_NAME.match(name).group(1)] += box
            continue
        if kind == "revision":
            x, y = box.center().x / dbu, box.center().y / dbu
            half = MARKER / 2
            picture.polygon(revision_layer, [(x - half, y), (x, y + half), (x + half, y), (x, y - half)])
            continue
        if isinstance(kind, int):
            layer = unit_layers[kind]
            total = sums[kind]
            total[0] += box.center().x / dbu
            total[1] += box.center().y / dbu
            total[2] += 1
        else:
            layer = class_layers[kind]
        regions[layer].insert(box)
    for layer, region in regions.items():
        picture.top.shapes(layer).insert(region.merged())
    for box in clusters.values():
        x, y = box.center().x / dbu, box.center().y / dbu
        half_width = max(box.width() / dbu, MARKER) / 2
        half_height = max(box.height() / dbu, MARKER) / 2
        picture.box(spare_layer, x - half_width, y - half_height, x + half_width, y + half_height)

    # keep-out at the northeast corner
    picture.box(keepout_layer, die_x2 - keepout, die_y2 - keepout, die_x2, die_y2)
    picture.text(label, "keep-out", die_x2 + 3, die_y2 - keepout / 2 + LINE / 2)
    picture.text(label, f"{keepout:g} x {keepout:g} um", die_x2 + 3, die_y2 - keepout / 2 - LINE / 2)

    # pins, marked outside their edge
    wired = {name for name, members in design["nets"].items() if any(inst != "PIN" for inst, _ in members)}
    sides = collections.defaultdict(list)
    tick = 3.0
    for name, x, y in design["pins"]:
        x, y = x / dbu, y / dbu
        group = pin_group(name) if name in wired else None
        layer = pin_layers[group] if group is not None else unconnected_layer
        if x <= die_x1 + 1:
            picture.box(layer, die_x1 - tick, y - 0.3, die_x1, y + 0.3)
            sides[("west", group)].append(y)
        elif x >= die_x2 - 1:
            picture.box(layer, die_x2, y - 0.3, die_x2 + tick, y + 0.3)
            sides[("east", group)].append(y)
        elif y <= die_y1 + 1:
            picture.box(layer, x - 0.3, die_y1 - tick, x + 0.3, die_y1)
            sides[("south", group)].append(x)
        else:
            picture.box(layer, x - 0.3, die_y2, x + 0.3, die_y2 + tick)
            sides[("north", group)].append(x)

    # pixel input and output with their arrows
    ends = {}
    for (side, group), positions in sides.items():
        if side not in ("west", "east") or group is None:
            continue
        middle = (min(positions) + max(positions)) / 2
        name, port = PIN_GROUPS[group][0], PIN_GROUPS[group][2].rstrip("_")
        if side == "west":
            picture.arrow(flow, (die_x1 - 40, middle), (die_x1 - tick - 1, middle), 1.5, 5)
            picture.text(label, name, die_x1 - tick - 1, middle + 4, "right", "bottom")
            picture.text(label, port, die_x1 - tick - 1, middle - 4, "right", "top")
            ends["in"] = (die_x1, middle)
        else:
            picture.arrow(flow, (die_x2 + tick + 1, middle), (die_x2 + 40, middle), 1.5, 5)
            picture.text(label, name, die_x2 + tick + 1, middle + 4, "left", "bottom")
            picture.text(label, port, die_x2 + tick + 1, middle - 4, "left", "top")
            ends["out"] = (die_x2, middle)

    # south pins: a row for each group, with a leader to every run of pins; the rows are ordered so that each
    # label finds a place beside its own row that no leader to a lower row crosses
    row_of = {3: 1, 4: 2, 2: 3, 5: 4}
    leaders = []

    def leader(layer, points):
        picture.line(layer, points, 0.6)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            leaders.append((min(x1, x2) - 0.3, min(y1, y2) - 0.3, max(x1, x2) + 0.3, max(y1, y2) + 0.3))

    rows = []
    for (side, group), positions in sides.items():
        if side != "south":
            continue
        if group is None:
            for run in runs(positions, 16.0):
                y = die_y1 - 1.5 * LINE
                if run[0] < (die_x1 + die_x2) / 2:
                    leader(unconnected_layer, [(run[-1], die_y1 - tick), (run[-1], y), (die_x1 - 2, y)])
                    picture.text(label, UNCONNECTED[0], die_x1 - 3, y, "right")
                    picture.text(label, "AHB inputs", die_x1 - 3, y - LINE, "right")
                else:
                    leader(unconnected_layer, [(run[0], die_y1 - tick), (run[0], y), (die_x2 + 2, y)])
                    picture.text(label, UNCONNECTED[0], die_x2 + 3, y)
            continue
        layer = pin_layers[group]
        y = die_y1 - LINE * row_of[group]
        groups = runs(positions, 16.0)
        first, last = groups[0][0], groups[-1][-1]
        leader(layer, [(first, y), (last, y)])
        for run in groups:
            for x in (run if len(run) <= 5 else [run[0], run[-1]]):
                leader(layer, [(x, die_y1 - tick), (x, y)])
        rows.append((row_of[group], PIN_GROUPS[group][0], first, last, y))

    def clear(box):
        return not any(other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]
                       for other in leaders)

    # labels beside their row within the die's width, else under it
    for _, name, first, last, y in sorted(rows):
        width = len(name) * CHARACTER
        half = 0.4 * LINE
        middle = (first + last) / 2
        places = [(first - 2, y, "right", "center", (first - 2 - width, y - half, first - 2, y + half)),
                  (last + 2, y, "left", "center", (last + 2, y - half, last + 2 + width, y + half))]
        places = [place for place in places if die_x1 <= place[4][0] and place[4][2] <= die_x2]
        below = (middle, y - 1.5, "center", "top", (middle - width / 2, y - 1.5 - 2 * half, middle + width / 2, y - 1.5))
        free = [place for place in places + [below] if clear(place[4])]
        if not free:
            print(f"note: the label {name} crosses a leader", file=sys.stderr)
        x, y, halign, valign, box = (free or [below])[0]
        picture.text(label, name, x, y, halign, valign)
        leaders.append(box)

    # data flow through the units
    centres = {unit: (total[0] / total[2], total[1] / total[2]) for unit, total in sums.items()}
    points = [ends.get("in")] + [centres.get(unit) for unit in range(FLOW_STEPS)] + [ends.get("out")]
    if None in points:
        sys.exit("the data flow has no pixel input, pixel output or unit cells")
    radius = 5.0
    for index in range(len(points) - 1):
        (x1, y1), (x2, y2) = points[index], points[index + 1]
        length = math.hypot(x2 - x1, y2 - y1)
        start = points[index] if index == 0 else (x1 + (x2 - x1) * radius / length, y1 + (y2 - y1) * radius / length)
        trim = 0.5 if index == len(points) - 2 else radius + 0.5
        end = (x2 - (x2 - x1) * trim / length, y2 - (y2 - y1) * trim / length)
        picture.arrow(flow, start, end, 1.0, 4.0)
        picture.line(casing, [start, end], 2.6)
    for step, (x, y) in enumerate(points[1:-1], 1):
        circle = db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 32)
        picture.polygon(badge, [(point.x, point.y) for point in circle.each_point_hull()])
        picture.text(label, str(step), x, y, "center", "center")
    return picture, (die_x1, die_y1, die_x2, die_y2)


def legend(picture, counts, top, left, column):
    label = picture.layers[0][0]
    swatch = 6.0

    def entry(layer_colour, pattern, text, x, y, framed=False, diamond=False):
        layer = picture.layer(layer_colour, frame=0x000000 if pattern or framed else layer_colour, pattern=pattern)
        if diamond:
            middle = x + swatch / 2
            picture.polygon(layer, [(x, y), (middle, y + swatch / 2), (x + swatch, y), (middle, y - swatch / 2)])
        else:
            picture.box(layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
        picture.text(label, text, x + swatch + 3, y)

    y = top
    for index, (name, colour, _) in enumerate(UNITS):
        text = f"{index + 1} {name}" if index < FLOW_STEPS else f"  {name}"
        entry(colour, 0, text, left, y)
        y -= LINE
    lowest = y
    y = top
    for kind, (name, colour) in CLASSES.items():
        if counts.get(kind):
            entry(colour, 0, name, left + column, y, framed=kind in ("spare", "revision"), diamond=kind == "revision")
            y -= LINE
    entry(MACRO_COLOUR, 0, "memory macro (fakeram_256x128)", left + column, y)
    y -= LINE
    entry(KEEPOUT_COLOUR, 5, "keep-out", left + column, y)
    y -= LINE
    return min(y, lowest)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--keepout", type=float, required=True, help="edge of the northeast keep-out in um")
    parser.add_argument("--small", help="a second picture, 800 pixels wide")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    classes, prefixed = classify(design)
    picture, die = draw(design, sizes, classes, args.keepout)
    counts = collections.Counter(classes.values())
    die_x1, die_y1, die_x2, die_y2 = die
    bottom = legend(picture, counts, die_y1 - 6 * LINE, die_x1 - 50, 235)
    note = ["Cells without a unit prefix (repair buffers, remapped logic, port buffers)",
            "are drawn in the unit of most cells on their nets. The numbers mark the",
            "centre of each unit's cells in the order of the pixel data."]
    if counts.get("spare") or counts.get("revision"):
        note.append(f"Spare clusters and revision cells are drawn as markers of {MARKER:g} um or more.")
    for index, line in enumerate(note):
        picture.text(picture.layers[0][0], line, die_x1 - 50, bottom - LINE / 2 - index * LINE)
    bottom -= len(note) * LINE
    view_box = db.DBox(die_x1 - 62, bottom - LINE, die_x2 + 70, die_y2 + 6)
    images = [(args.png, 2050)]
    if args.small:
        images.append((args.small, 800))
    picture.save(images, view_box)
    report(design, sizes, classes, prefixed)


def report(design, sizes, classes, prefixed):
    cells = collections.Counter()
    area = collections.Counter()
    for name, cell, *_ in design["components"]:
        if sizes[cell][1] > MACRO_HEIGHT:
            continue
        kind = classes[name]
        key = (kind, name in prefixed)
        cells[key] += 1
        area[key] += sizes[cell][0] * sizes[cell][1]
    print(f"{'unit':48} {'prefixed':>9} {'um2':>9} {'by nets':>7} {'um2':>8} {'cells':>7} {'um2':>9}")
    rows = [(index, name) for index, (name, _, _) in enumerate(UNITS)] + [(kind, name) for kind, (name, _) in
                                                                          CLASSES.items()]
    for kind, name in rows:
        own, voted = (kind, True), (kind, False)
        print(f"{name:48} {cells[own]:9d} {area[own]:9.1f} {cells[voted]:7d} {area[voted]:8.1f} "
              f"{cells[own] + cells[voted]:7d} {area[own] + area[voted]:9.1f}")
    print(f"{'total':48} {sum(value for key, value in cells.items() if key[1]):9d} "
          f"{sum(value for key, value in area.items() if key[1]):9.1f} "
          f"{sum(value for key, value in cells.items() if not key[1]):7d} "
          f"{sum(value for key, value in area.items() if not key[1]):8.1f} "
          f"{sum(cells.values()):7d} {sum(area.values()):9.1f}")


if __name__ == "__main__":
    main()
