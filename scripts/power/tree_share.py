#!/usr/bin/env python3
# ==========================================================================
#  tree_share.py : clock tree power shared out to its sinks
# ==========================================================================

import argparse
import collections
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument('--signoff', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

direction, cells, pins_of, driver, loads = netlist.read(args.signoff, args.liberty)

clock = {}
for line in list(open(f"{args.out}/clock_cells.tsv"))[1:]:
    name, cell, root, internal, switching, leakage = line.rstrip('\n').split('\t')
    clock[name] = float(internal) + float(switching)


def level(name):
    for prefix, label in [('clk_pad', 'pads'), ('clk_free_tap', 'taps'), ('clk_gated_tap', 'taps'),
                          ('clk_leaf', 'leaf trees'), ('clkbuf_', 'leaf trees')]:
        if name.startswith(prefix):
            return label
    return 'trunk and hubs'


sinks = {}


def below(name):
    if name in sinks:
        return sinks[name]
    found = []
    output = pins_of[name].get('GCLK') or pins_of[name].get('X') or pins_of[name].get('Y')
    for load, pin in loads[output]:
        if load in clock:
            found.extend(below(load))
        else:
            found.append(load)
    sinks[name] = found
    return found


# Each clock cell's power shared evenly among the sinks below it
sys.setrecursionlimit(10000)
share = collections.defaultdict(collections.Counter)
for name, value in clock.items():
    under = below(name)
    for sink in under:
        share[sink][level(name)] += value / len(under)

enable = {}
for line in list(open(f"{args.out}/enables.tsv"))[1:]:
    name, duty = line.split('\t')
    enable[name] = float(duty)

# Free enable flops by unit, and what a gate would save
COLUMNS = ('clock pin', 'leaf trees', 'taps', 'pads', 'trunk and hubs', 'saved pin', 'saved leaf')
rows = [line.rstrip('\n').split('\t') for line in open(f"{args.out}/flops.tsv")][1:]
total = collections.defaultdict(collections.Counter)
for name, cell, root, gate, pin_w, *rest in rows:
    if gate != '-' or 'DFFE' not in name:
        continue
    row = total[(root, re.split(r'[.\[]', name)[0])]
    row['flops'] += 1
    row['clock pin'] += float(pin_w)
    for label, value in share[name].items():
        row[label] += value
    duty = enable.get(name)
    if duty is not None:
        row['traced'] += 1
        row['saved pin'] += float(pin_w) * (1 - duty)
        row['saved leaf'] += (share[name]['leaf trees'] + share[name]['taps']) * (1 - duty)
print("unit flops traced clock_pin leaf_trees taps pads trunk saved_pin saved_leaf_and_tap (mW)")
grand = collections.Counter()
for key, row in sorted(total.items(), key=lambda item: -item[1]['clock pin']):
    grand.update(row)
    print(key, row['flops'], row['traced'], *(f"{row[column] * 1e3:.3f}" for column in COLUMNS))
print('total', grand['flops'], grand['traced'], *(f"{grand[column] * 1e3:.3f}" for column in COLUMNS))

# Pads in series above each tap
chain = collections.Counter()
pad_of = {pins_of[name].get('X'): name for name in clock if name.startswith('clk_pad')}
for name in clock:
    if name.startswith(('clk_free_tap', 'clk_gated_tap')):
        net = pins_of[name]['A']
        count = 0
        while net in pad_of:
            count += 1
            net = pins_of[pad_of[net]]['A']
        chain[count] += 1
print("PADS above a tap:", dict(sorted(chain.items())))
