#!/usr/bin/env python3
# ==========================================================================
#  clock_tree_picture.py : clk tree above the taps over the floorplan
# ==========================================================================

import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument('points', help='table of clock_tree_points.tcl')
parser.add_argument('--release', required=True, help='release name for the title')
parser.add_argument('--out', required=True, help='PNG to write')
parser.add_argument('--width', type=int, default=1600)
args = parser.parse_args()


def fail(message):
    print(f'FAIL clock_tree_picture: {message}')
    sys.exit(1)


# --------------------------------------------------------------------------
#  Points
# --------------------------------------------------------------------------

FIELD_COUNTS = {'layout': 2, 'die': 5, 'core': 5, 'macro': 6, 'count': 3, 'port': 4,
          'cell': 5, 'edge': 3, 'sram': 5, 'sink': 3}

if not os.path.isfile(args.points):
    fail(f'no points file {args.points}')
layout = '?'
die = core = port = None
macros, cells, edges, srams, sinks = [], {}, [], [], []
counts = {}
for number, line in enumerate(open(args.points), 1):
    fields = line.rstrip('\n').split('\t')
    kind = fields[0]
    if kind not in FIELD_COUNTS or len(fields) != FIELD_COUNTS[kind]:
        fail(f'{args.points}:{number}: unparsed line {line.strip()!r}')
    try:
        if kind == 'layout':
            layout = fields[1]
        elif kind in ('die', 'core'):
            box = tuple(float(value) for value in fields[1:])
            if kind == 'die':
                die = box
            else:
                core = box
        elif kind == 'macro':
            macros.append((fields[1], *(float(value) for value in fields[2:])))
        elif kind == 'count':
            counts[fields[1]] = int(fields[2])
        elif kind == 'port':
            port = (float(fields[2]), float(fields[3]))
        elif kind == 'cell':
            cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif kind == 'edge':
            edges.append((fields[1], fields[2]))
        elif kind == 'sram':
            srams.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        else:
            sinks.append((fields[1], fields[2]))
    except ValueError:
        fail(f'{args.points}:{number}: unparsed line {line.strip()!r}')

if die is None or core is None or port is None:
    fail(f'{args.points}: no die, core or clk port')
for driver, load in edges:
    if driver != 'clk' and driver not in cells or load not in cells:
        fail(f'{args.points}: wire {driver} to {load} has no cell row')
for driver, macro, x, y in srams:
    if driver != 'clk' and driver not in cells:
        fail(f'{args.points}: wire {driver} to {macro} has no cell row')


def stage(name):
    master = cells[name][0]
    if master.startswith('sg13g2_slgcp'):
        return 'gate'
    for prefix, label in (('clk_root_', 'root'), ('clk_trunk_', 'trunk'), ('clk_center_', 'centre'),
                          ('clk_free_hub_', 'hub'), ('clk_gated_hub_', 'hub'),
                          ('clk_free_tap_', 'tap'), ('clk_gated_tap_', 'tap'),
                          ('clk_free_', 'repeater'), ('clk_gated_', 'repeater')):
        if name.startswith(prefix):
            return label
    return 'other'


stages = {name: stage(name) for name in cells}
roots = [load for driver, load in edges if driver == 'clk' and stages[load] == 'root']
taps = [name for name, label in stages.items() if label == 'tap']
if not roots:
    fail(f'{layout}: no clk_root buffer on the clk port')
if not taps:
    fail(f'{layout}: no tap under the clk port')

# A branch is free or gated from the centre hub down, so its wires take
# the colour of the first head below the centre.
branch = {name: 'trunk' for name, label in stages.items() if label in ('root', 'trunk', 'centre')}
below = {}
for driver, load in edges:
    below.setdefault(driver, []).append(load)


def mark(name, colour):
    branch[name] = colour
    for load in below.get(name, []):
        mark(load, colour)


for centre in [name for name, label in stages.items() if label == 'centre']:
    for head in below.get(centre, []):
        mark(head, 'gated' if stages[head] == 'gate' or head.startswith('clk_gated_') else 'free')

# --------------------------------------------------------------------------
#  Drawing
# --------------------------------------------------------------------------

COLOURS = {'trunk': '#b2182b', 'free': '#1b7837', 'gated': '#2166ac', 'gate': '#f1a340',
           'sram': '#8e0152', 'head': '#e08214'}
MARGIN = 30
TITLE = 70
PANEL = 400
scale = (args.width - PANEL - 2 * MARGIN) / (die[2] - die[0])
height = int(TITLE + (die[3] - die[1]) * scale + 2 * MARGIN)


def px(x, y):
    return MARGIN + (x - die[0]) * scale, TITLE + MARGIN + (die[3] - y) * scale


def rectangle(box):
    x_low, y_high = px(box[0], box[1])
    x_high, y_low = px(box[2], box[3])
    return f'rectangle {x_low:.1f},{y_low:.1f} {x_high:.1f},{y_high:.1f}'


def marker(shape, x, y, size):
    half = size / 2
    if shape == 'square':
        return f'rectangle {x - half:.1f},{y - half:.1f} {x + half:.1f},{y + half:.1f}'
    if shape == 'circle':
        return f'circle {x:.1f},{y:.1f} {x + half:.1f},{y:.1f}'
    if shape == 'diamond':
        return f'polygon {x:.1f},{y - half:.1f} {x + half:.1f},{y:.1f} {x:.1f},{y + half:.1f} {x - half:.1f},{y:.1f}'
    return f'polygon {x:.1f},{y - half:.1f} {x + half:.1f},{y + half:.1f} {x - half:.1f},{y + half:.1f}'


def position(name):
    if name == 'clk':
        return px(*port)
    return px(*cells[name][1:])


draw = [f'viewbox 0 0 {args.width} {height}', 'font DejaVu-Sans',
        f'fill white stroke none rectangle 0,0 {args.width},{height}']

# Floorplan
draw.append('fill #c8c8c8 stroke #8c8c8c stroke-width 1')
draw += [rectangle(macro[1:]) for macro in macros]
draw.append('fill #505050 stroke none font-size 13 text-anchor middle')
for name, x_low, y_low, x_high, y_high in macros:
    x, y = px((x_low + x_high) / 2, (y_low + y_high) / 2)
    draw.append(f'text {x:.1f},{y + 5:.1f} "{name.split(".")[0]}"')
draw.append('text-anchor start')
draw.append('fill none stroke #909090 stroke-width 1 stroke-dasharray 8 6')
draw.append(rectangle(core))
draw.append('stroke-dasharray none stroke black stroke-width 2')
draw.append(rectangle(die))

# Wires, taps first so that the upper stages stay on top
ordered = sorted(edges, key=lambda edge: (stages[edge[1]] != 'tap', branch.get(edge[0], 'trunk') == 'trunk'))
for driver, load in ordered:
    colour = COLOURS[branch.get(load, 'trunk')]
    width = 1.0
    if stages[load] != 'tap':
        width = 2.0
    if driver == 'clk' or stages[driver] in ('root', 'trunk'):
        width = 4.0
    elif stages[driver] == 'centre':
        colour, width = COLOURS['head'], 2.5
    (x_from, y_from), (x_to, y_to) = position(driver), position(load)
    draw.append(f'fill none stroke {colour} stroke-width {width} line {x_from:.1f},{y_from:.1f} {x_to:.1f},{y_to:.1f}')
draw.append(f'stroke {COLOURS["sram"]} stroke-width 1.5 stroke-dasharray 5 4')
for driver, macro, x, y in srams:
    (x_from, y_from), (x_to, y_to) = position(driver), px(x, y)
    draw.append(f'line {x_from:.1f},{y_from:.1f} {x_to:.1f},{y_to:.1f}')
draw.append('stroke-dasharray none')

# Cells
SHAPES = {'tap': ('circle', 5), 'hub': ('circle', 9), 'repeater': ('square', 10), 'gate': ('triangle', 15),
          'centre': ('diamond', 20), 'trunk': ('square', 14), 'root': ('square', 14)}
for label in ('tap', 'hub', 'repeater', 'gate', 'centre', 'trunk', 'root'):
    shape, size = SHAPES[label]
    for name, (master, x, y) in cells.items():
        if stages[name] != label:
            continue
        colour = COLOURS['gate'] if label == 'gate' else COLOURS[branch.get(name, 'trunk')]
        outline = 'none' if label == 'tap' else 'black'
        draw.append(f'fill {colour} stroke {outline} stroke-width 1 {marker(shape, *px(x, y), size)}')
draw.append(f'fill {COLOURS["sram"]} stroke none')
draw += [marker('square', *px(x, y), 7) for driver, macro, x, y in srams]
draw.append(f'fill black stroke none {marker("triangle", *px(*port), 16)}')

# Title and legend
total = {label: sum(1 for value in stages.values() if value == label) for label in SHAPES}
draw.append('fill black stroke none font-size 26')
draw.append(f'text {MARGIN},{MARGIN + 16} "snipefly {args.release}: clk tree above the taps"')
draw.append('fill #404040 font-size 15')
draw.append(f'text {MARGIN},{MARGIN + 42} "{layout}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, '
            f'SRAM macros grey, core outline dashed"')

left = args.width - PANEL + 10
rows = [('triangle', 16, 'black', 'clk port', None),
        ('square', 14, COLOURS['trunk'], 'root and trunk buffers', total['root'] + total['trunk']),
        ('diamond', 20, COLOURS['trunk'], 'centre hubs', total['centre']),
        ('triangle', 15, COLOURS['gate'], 'clock gates (heads)', total['gate']),
        ('square', 10, 'repeater', 'repeaters, gated / free', None),
        ('circle', 9, 'hub', 'hubs, gated / free', None),
        ('circle', 5, 'tap', 'taps, gated / free', None),
        ('square', 7, COLOURS['sram'], 'SRAM clock pins', len(srams))]
y = TITLE + MARGIN + 20
for shape, size, colour, text, count in rows:
    if colour in total:
        gated = sum(1 for name, value in stages.items() if value == colour and branch.get(name) == 'gated')
        count = f'{gated} / {total[colour] - gated}'
        draw.append(f'fill {COLOURS["free"]} stroke black stroke-width 1 {marker(shape, left + 30, y, size)}')
        colour = COLOURS['gated']
    draw.append(f'fill {colour} stroke black stroke-width 1 {marker(shape, left + 12, y, size)}')
    suffix = '' if count is None else f'  {count}'
    draw.append(f'fill black stroke none font-size 16 text {left + 48},{y + 6} "{text}{suffix}"')
    y += 30

y += 10
for colour, width, text in ((COLOURS['trunk'], 4, 'port to centre'), (COLOURS['head'], 2.5, 'centre to heads'),
                            (COLOURS['gated'], 2, 'gated branch'), (COLOURS['free'], 2, 'free branch')):
    draw.append(f'fill none stroke {colour} stroke-width {width} line {left},{y} {left + 40},{y}')
    draw.append(f'fill black stroke none font-size 16 text {left + 48},{y + 6} "{text}"')
    y += 28
draw.append(f'fill none stroke {COLOURS["sram"]} stroke-width 1.5 stroke-dasharray 5 4 line {left},{y} {left + 40},{y}')
draw.append(f'stroke-dasharray none fill black stroke none font-size 16 text {left + 48},{y + 6} "to an SRAM clock pin"')
y += 44

notes = ['Wires are drawn straight from driver to load.',
         'Not drawn, counted in the layout:',
         f'  {counts.get("pad", 0):,} balance pads above the taps',
         f'  {counts.get("leaf", 0):,} leaf buffers under taps',
         f'  {counts.get("leaf_tree", 0):,} leaf-tree cells (clkbuf_*)']
if sinks:
    notes.append(f'  {len(sinks):,} other loads above the taps')
for note in notes:
    draw.append(f'fill #303030 stroke none font-size 15 text {left},{y} "{note}"')
    y += 24

mvg = os.path.splitext(args.out)[0] + '.mvg'
with open(mvg, 'w') as out:
    out.write('\n'.join(draw) + '\n')
result = subprocess.run(['magick', '-depth', '8', f'mvg:{mvg}', args.out], capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(args.out):
    fail(f'magick could not draw {mvg}: {result.stderr.strip()}')
print(f'Clock tree picture: {layout}, {len(roots)} root, {total["centre"]} centre hubs, {total["gate"]} gates, '
      f'{total["hub"]} hubs, {total["repeater"]} repeaters, {len(taps)} taps, {len(srams)} SRAM clock pins, '
      f'{counts.get("pad", 0)} pads, {args.out}')
