#!/usr/bin/env python3
# ==========================================================================
#  enables.py : load enable of each free enable flop
# ==========================================================================

import argparse
import collections
import re

import netlist

parser = argparse.ArgumentParser()
parser.add_argument('--signoff', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

direction, cells, pins_of, driver, loads = netlist.read(args.signoff, args.liberty)
activity = netlist.read_activity(args.signoff)


def through_buffers(net):
    """Net with buffers, delay cells and inverters stepped over."""
    while net in driver and re.match(r'sg13g2_(buf|inv|dlygate)', cells[driver[net][0]]):
        net = pins_of[driver[net][0]]['A']
    return net


def net_duty(net):
    if net in driver:
        inst, pin = driver[net]
        return activity.get(f"{inst}.{pin}", (None, None))[1]
    return activity.get(net, (None, None))[1]


# Hold multiplexer: the a22oi pin paired with the flop's own Q carries the
# inverted enable.
PARTNER = {'A1': 'A2', 'A2': 'A1', 'B1': 'B2', 'B2': 'B1'}

rows = [line.rstrip('\n').split('\t') for line in open(f"{args.out}/flops.tsv")][1:]
found = 0
shapes = collections.Counter()
result = {}
for name, cell, root, gate, *rest in rows:
    if gate != '-' or 'DFFE' not in name:
        continue
    q_net = pins_of[name]['Q']
    d_net = through_buffers(pins_of[name]['D'])
    if d_net not in driver:
        shapes['D from a port'] += 1
        continue
    mux = driver[d_net][0]
    family = re.sub(r'^sg13g2_|_\d+$', '', cells[mux])
    q_pins = [pin for pin, net in pins_of[mux].items()
              if direction[cells[mux]].get(pin) == 'input' and through_buffers(net) == q_net]
    shapes[(family, tuple(q_pins))] += 1
    if family == 'a22oi' and q_pins:
        duty = net_duty(pins_of[mux][PARTNER[q_pins[0]]])
        if duty is not None:
            result[name] = 1.0 - duty
            found += 1
for shape, count in shapes.most_common(12):
    print("SHAPE", count, shape)
print(f"FOUND {found} enables of {sum(shapes.values())} free enable flops")

with open(f"{args.out}/enables.tsv", 'w') as handle:
    handle.write("instance\tenable_duty\n")
    for name, duty in result.items():
        handle.write(f"{name}\t{duty}\n")
