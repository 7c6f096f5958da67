#!/usr/bin/env python3
"""Congestion map of a global route: routed tracks over free tracks on every gcell edge, from the route's
segments (write_global_route_segments) and the DEF of the same stage. Writes a PNG through KLayout and prints
the fullest layers and gcells and the nets that cross the macro row's lower edge.

usage: $PYTHON_EXE scripts/congestion_map.py SEGMENTS DEF PNG|- [LAYER=SHARE,...]"""
import math
import re
import sys
import collections

import numpy as np

PITCH = {'M2': 39, 'M3': 36, 'M4': 48, 'M5': 48, 'M6': 64, 'M7': 64}
SPACING = {'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32}
HORIZONTAL = {'M2', 'M4', 'M6'}
MACRO = 'fakeram_256x128'
MACRO_SIZE = (16720, 84000)
TILE = 4
LIMITS = [0.5, 0.7, 0.8, 0.9, 1.0]
COLOURS = [0x2040a0, 0x20a0c0, 0x40c040, 0xe0e020, 0xf08020, 0xe02020]

segments_file, def_file, png = sys.argv[1], sys.argv[2], sys.argv[3]
share = {layer: 0.75 for layer in PITCH}
if len(sys.argv) > 4:
    for item in sys.argv[4].split(','):
        layer, value = item.split('=')
        share[layer] = float(value)

text = open(def_file).read()
die = list(map(int, re.search(r'DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)', text).groups()))
step = int(re.search(r'GCELLGRID X 0 DO \d+ STEP (\d+)', text).group(1))
nx = math.ceil(die[2] / step)
ny = math.ceil(die[3] / step)
blocked = {layer: np.zeros((nx, ny)) for layer in PITCH}


def block(layer, x0, y0, x1, y1, spacing=0):
    # an edge loses the tracks that cross its boundary inside the shape
    if layer not in PITCH:
        return
    if layer in HORIZONTAL:
        for i in range(max(0, x0 // step - 1), min(nx - 1, x1 // step + 1)):
            if x0 < (i + 1) * step < x1:
                for j in range(max(0, (y0 - spacing) // step), min(ny - 1, (y1 + spacing) // step) + 1):
                    across = min(y1 + spacing, (j + 1) * step) - max(y0 - spacing, j * step)
                    if across > 0:
                        blocked[layer][i, j] += across / PITCH[layer]
    else:
        for j in range(max(0, y0 // step - 1), min(ny - 1, y1 // step + 1)):
            if y0 < (j + 1) * step < y1:
                for i in range(max(0, (x0 - spacing) // step), min(nx - 1, (x1 + spacing) // step) + 1):
                    across = min(x1 + spacing, (i + 1) * step) - max(x0 - spacing, i * step)
                    if across > 0:
                        blocked[layer][i, j] += across / PITCH[layer]


# macros, keep-out
macros = []
for match in re.finditer(r'-\s+\S+\s+%s\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)' % MACRO, text):
    x, y = int(match.group(1)), int(match.group(2))
    macros.append((x, y, x + MACRO_SIZE[0], y + MACRO_SIZE[1]))
    for layer in ('M2', 'M3', 'M4'):
        block(layer, *macros[-1])
macros.sort()
keepout = None
for match in re.finditer(r'-\s+LAYER\s+(M\d)\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)', text):
    keepout = tuple(map(int, match.groups()[1:]))
    block(match.group(1), *keepout)

# straps and the grid's via pads
specials = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]
for match in re.finditer(r'(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\*|\d+)\s+(\*|\d+)\s*\)', specials):
    layer, width = match.group(1), int(match.group(2))
    x1, y1 = int(match.group(3)), int(match.group(4))
    x2 = x1 if match.group(5) == '*' else int(match.group(5))
    y2 = y1 if match.group(6) == '*' else int(match.group(6))
    if width and layer in PITCH:
        if y1 == y2:
            block(layer, min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2, SPACING[layer])
        else:
            block(layer, x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2), SPACING[layer])
vias = {}
via_section = text[text.index('\nVIAS'):text.index('END VIAS')] if '\nVIAS' in text else ''
for match in re.finditer(r'^\s*-\s+(\S+)((?:\s+\+\s+RECT\s+\S+\s+\([^)]*\)\s+\([^)]*\))+)', via_section, re.M):
    rects = re.findall(r'RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)', match.group(2))
    vias[match.group(1)] = [(rect[0], *map(int, rect[1:])) for rect in rects]
for match in re.finditer(r'M\d\s+0\s+\+\s+SHAPE\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)', specials):
    x, y = int(match.group(1)), int(match.group(2))
    for layer, x0, y0, x1, y1 in vias.get(match.group(3), []):
        if layer in ('M3', 'M4'):
            block(layer, x + x0, y + y0, x + x1, y + y1, SPACING[layer])

capacity = {}
for layer in PITCH:
    capacity[layer] = np.maximum(0.0, math.floor(step / PITCH[layer]) - blocked[layer]) * share[layer]
    if layer in HORIZONTAL:
        capacity[layer][-1, :] = 0
    else:
        capacity[layer][:, -1] = 0

# routed tracks: the east edge of a gcell on horizontal layers, the north edge on vertical ones
usage = {layer: np.zeros((nx, ny)) for layer in PITCH}
row_bottom = min(box[1] for box in macros) if macros else None
crossing = collections.defaultdict(set)
net = None
for line in open(segments_file):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in '()':
        net = fields[0]
        continue
    if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in PITCH:
        continue
    layer = fields[2]
    x1, y1, x2, y2 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
    if layer in HORIZONTAL and y1 == y2 and x1 != x2:
        usage[layer][min(x1, x2) // step:max(x1, x2) // step, y1 // step] += 1
    elif layer not in HORIZONTAL and x1 == x2 and y1 != y2:
        usage[layer][x1 // step, min(y1, y2) // step:max(y1, y2) // step] += 1
        if row_bottom is not None and min(y1, y2) < row_bottom < max(y1, y2):
            crossing[x1].add(net)

print('gcell %.2f um, %d x %d' % (step / 1000, nx, ny))
for layer in PITCH:
    ratio = np.where(capacity[layer] > 0, usage[layer] / np.maximum(capacity[layer], 1e-9), 0)
    print('%s routed %7d, free %8.0f, %5.1f%% used, %d edges over' % (
        layer, usage[layer].sum(), capacity[layer].sum(), 100 * usage[layer].sum() / capacity[layer].sum(),
        (usage[layer] > capacity[layer] + 0.5).sum()))
ratio_h = sum(usage[layer] for layer in HORIZONTAL) / np.maximum(sum(capacity[layer] for layer in HORIZONTAL), 1e-9)
ratio_v = sum(usage[layer] for layer in PITCH if layer not in HORIZONTAL) / np.maximum(
    sum(capacity[layer] for layer in PITCH if layer not in HORIZONTAL), 1e-9)
ratio = np.maximum(ratio_h, ratio_v)
for i, j in np.dstack(np.unravel_index(np.argsort(-ratio, axis=None), ratio.shape))[0][:5]:
    print('gcell (%.2f, %.2f) um: horizontal %.2f, vertical %.2f' % (i * step / 1000, j * step / 1000, ratio_h[i, j], ratio_v[i, j]))
print('gcells above ' + ', '.join('%d%%: %d' % (100 * limit, (ratio > limit).sum()) for limit in LIMITS))

# nets across the row's lower edge, in each channel and over each macro
if macros:
    spans = []
    for index, box in enumerate(macros):
        spans.append(('macro at %.2f' % (box[0] / 1000), box[0], box[2]))
        if index % 2 == 0 and index + 1 < len(macros):
            spans.append(('channel at %.2f' % (box[2] / 1000), box[2], macros[index + 1][0]))
    for label, x0, x1 in spans:
        nets = set()
        for x, names in crossing.items():
            if x0 <= x < x1:
                nets |= names
        print('%-20s %4d nets across the row\'s lower edge' % (label, len(nets)))

if png != '-':
    import klayout.db as db
    import klayout.lay as lay
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('congestion')
    levels = [layout.layer(100 + index, 0) for index in range(len(COLOURS))]
    size = TILE * step
    for i in range(math.ceil(nx / TILE)):
        for j in range(math.ceil(ny / TILE)):
            value = ratio[i * TILE:(i + 1) * TILE, j * TILE:(j + 1) * TILE].max()
            if value > 0:
                level = sum(value > limit for limit in LIMITS)
                top.shapes(levels[level]).insert(db.Box(i * size, j * size, (i + 1) * size, (j + 1) * size))
    outline = layout.layer(200, 0)
    line = 400
    for x0, y0, x1, y1 in macros + ([keepout] if keepout else []) + [(0, 0, die[2], die[3])]:
        for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
            top.shapes(outline).insert(db.Box(*box))
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    view.max_hier()
    for index, colour in enumerate(COLOURS + [0x000000]):
        props = lay.LayerPropertiesNode()
        props.source = '%d/0@1' % (100 + index if index < len(COLOURS) else 200)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(-2, -2, die[2] / 1000 + 2, die[3] / 1000 + 2))
    view.save_image(png, 1000, 640)
    print('wrote', png)
