#!/usr/bin/env python3
# ==========================================================================
#  leaf_delay.py : clock cell delay and energy at given loads
# ==========================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('--typ', required=True)
parser.add_argument('--slow', required=True)
args = parser.parse_args()

# Input slew in ns, and loads in pF
SLEW = 0.08
LEAF_LOADS = [('inv_8', 0.0258), ('inv_4', 0.0258), ('inv_16', 0.0311), ('inv_4', 0.0311),
              ('inv_16', 0.1684), ('inv_8', 0.0791)]
PAD_CELLS = ('buf_1', 'buf_2', 'buf_4', 'dlygate4sd1_1', 'dlygate4sd3_1')
PAD_LOAD = 0.0095
HUB_CELLS = ('buf_16', 'buf_8')
HUB_LOAD = 0.082
TAP_LOADS = (('slgcp_1', 0.0225), ('buf_8', 0.045))


def table(text, cell, kind):
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, text).start()
    block = text[start:text.index('cell (', start + 10)]
    match = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                      r'\s*values\s*\((.*?)\);', block, re.S)
    slews = [float(x) for x in match.group(1).split(',')]
    loads = [float(x) for x in match.group(2).split(',')]
    rows = [[float(x) for x in row.split(',')] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def lookup(data, slew, load):
    slews, loads, rows = data

    def bracket(axis, value):
        index = next((k for k in range(len(axis) - 1) if axis[k + 1] >= value), len(axis) - 2)
        index = max(0, min(len(axis) - 2, index))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def mean(text, cell, kinds, load):
    return sum(lookup(table(text, 'sg13g2_' + cell, kind), SLEW, load) for kind in kinds) / 2


DELAY = ('cell_rise', 'cell_fall')
TRANSITION = ('rise_transition', 'fall_transition')
ENERGY = ('rise_power', 'fall_power')
texts = {'typ': open(args.typ).read(), 'slow': open(args.slow).read()}

# Leaf inverters
for corner, text in texts.items():
    for cell, load in LEAF_LOADS:
        print(f"{corner:5s} {cell:7s} load {load * 1e3:6.1f} fF  delay {mean(text, cell, DELAY, load):.4f} ns  "
              f"slew {mean(text, cell, TRANSITION, load):.4f} ns")

# Pad cells at a tap's input
for corner, text in texts.items():
    for cell in PAD_CELLS:
        print(f"{corner:5s} {cell:14s} load {PAD_LOAD * 1e3:.1f} fF  delay {mean(text, cell, DELAY, PAD_LOAD):.4f} ns  "
              f"energy {mean(text, cell, ENERGY, PAD_LOAD) * 1e3:.2f} fJ")

# Hub cells at a hub's mean load
for corner, text in texts.items():
    for cell in HUB_CELLS:
        print(f"{corner:5s} {cell:14s} load {HUB_LOAD * 1e3:.0f} fF  delay {mean(text, cell, DELAY, HUB_LOAD):.4f} ns  "
              f"energy {mean(text, cell, ENERGY, HUB_LOAD) * 1e3:.2f} fJ")

# Clock gate in place of a tap
for corner, text in texts.items():
    for cell, load in TAP_LOADS:
        print(f"{corner:5s} {cell:14s} load {load * 1e3:.1f} fF  delay {mean(text, cell, DELAY, load):.4f} ns")
