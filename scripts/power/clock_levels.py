#!/usr/bin/env python3
# ==========================================================================
#  clock_levels.py : clock power by tree level
# ==========================================================================

import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument('--out', required=True)
args = parser.parse_args()

LEVELS = [
    ('clk_root', 'root, trunk and centre'), ('clk_trunk', 'root, trunk and centre'),
    ('clk_center', 'root, trunk and centre'), ('clk_free_hub', 'hubs'), ('clk_gated_hub', 'hubs'),
    ('clk_pad', 'pads'), ('clk_free_tap', 'taps'), ('clk_gated_tap', 'taps'),
    ('clk_leaf', 'leaf buffers under taps'), ('clk_free', 'repeaters'), ('clk_gated', 'repeaters'),
    ('clkbuf_', 'leaf trees'),
]


def level(name, cell, root):
    if 'slgcp' in cell:
        return 'clock gates'
    if root == 'reg_clk':
        return 'reg_clk tree'
    for prefix, label in LEVELS:
        if name.startswith(prefix):
            return label
    return 'other'


# Pin and wire capacitance of each clock net, by driver
caps = {}
current = None
for line in open(f"{args.out}/clock_nets.txt"):
    if line.startswith('NET '):
        current = line.split()[1]
        caps[current] = [0.0, 0.0, 0]
    match = re.match(r'\s*(Pin|Wire) capacitance: ([\d.]+(?:e-?\d+)?)(?:-([\d.]+(?:e-?\d+)?))?', line)
    if match and current:
        value = float(match.group(3) or match.group(2))
        caps[current][0 if match.group(1) == 'Pin' else 1] = value
    match = re.match(r'\s*Number of loads: (\d+)', line)
    if match and current:
        caps[current][2] = int(match.group(1))

rows = collections.OrderedDict()
with open(f"{args.out}/clock_cells.tsv") as table:
    next(table)
    for line in table:
        name, cell, root, internal, switching, leakage = line.rstrip('\n').split('\t')
        if name not in caps:
            raise SystemExit(f"FAIL no load report for clock cell {name}")
        row = rows.setdefault(level(name, cell, root), collections.Counter())
        row['cells'] += 1
        row['internal'] += float(internal)
        row['switching'] += float(switching)
        row['leakage'] += float(leakage)
        pin, wire, fanout = caps[name]
        row['pin_pf'] += pin
        row['wire_pf'] += wire
        row['loads'] += fanout
        row[cell] += 1

print(f"{'level':28s} {'cells':>6s} {'int mW':>8s} {'sw mW':>8s} {'wire pF':>8s} {'pin pF':>8s} {'loads':>6s}  cells")
total = collections.Counter()
for label, row in rows.items():
    kinds = ', '.join(f"{kind.replace('sg13g2_', '')} {count}" for kind, count in row.items()
                      if kind.startswith('sg13g2'))
    print(f"{label:28s} {row['cells']:6d} {row['internal'] * 1e3:8.3f} {row['switching'] * 1e3:8.3f} "
          f"{row['wire_pf']:8.3f} {row['pin_pf']:8.3f} {row['loads']:6d}  {kinds}")
    total.update(row)
print(f"{'total':28s} {total['cells']:6d} {total['internal'] * 1e3:8.3f} {total['switching'] * 1e3:8.3f} "
      f"{total['wire_pf']:8.3f} {total['pin_pf']:8.3f} {total['loads']:6d}")
print("port nets", {port: caps[port] for port in ('clk', 'reg_clk')})
