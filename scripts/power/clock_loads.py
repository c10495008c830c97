#!/usr/bin/env python3
# ==========================================================================
#  clock_loads.py : clock net switching by load kind
# ==========================================================================

import argparse
import collections
import re

import netlist

VOLTAGE = 1.2

parser = argparse.ArgumentParser()
parser.add_argument('--signoff', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

density = {name: value[0] for name, value in netlist.read_activity(args.signoff).items()}

cells = {}
for line in list(open(f"{args.out}/clock_cells.tsv"))[1:]:
    name, cell, root = line.split('\t')[:3]
    cells[name] = cell


def driver_density(name):
    if name in ('clk', 'reg_clk'):
        return density[name]
    pin = 'GCLK' if 'slgcp' in cells[name] else ('Y' if '_inv_' in cells[name] else 'X')
    return density[f"{name}.{pin}"]


# Energy of each load, at its driver's toggle rate
energy = collections.Counter()
counts = collections.Counter()
section = None
for line in open(f"{args.out}/clock_nets.txt"):
    if line.startswith('NET '):
        factor = 0.5 * VOLTAGE * VOLTAGE * driver_density(line.split()[1]) * 1e-12
        section = None
        continue
    match = re.match(r'\s*Wire capacitance: ([\d.]+)(?:-([\d.]+))?\s*$', line)
    if match:
        energy['wire'] += factor * float(match.group(2) or match.group(1))
        continue
    if line.startswith('Load pins'):
        section = 'loads'
        continue
    if line.startswith('Driver pins'):
        section = 'driver'
        continue
    match = re.match(r'\s+\S+/(\S+) input \((\S+)\) ([\d.]+)(?:-([\d.]+))?', line)
    if match and section == 'loads':
        pin, cell, low, high = match.groups()
        if 'dfrbp' in cell:
            kind = 'flop CLK pins'
        elif cell.startswith('RM_'):
            kind = 'SRAM A_CLK pins'
        else:
            kind = f"{cell.replace('sg13g2_', '')} inputs"
        energy[kind] += factor * float(high or low)
        counts[kind] += 1
if not counts:
    raise SystemExit(f"FAIL no clock loads in {args.out}/clock_nets.txt")
for kind, value in energy.most_common():
    print(f"LOAD {value * 1e3:8.3f} mW {counts[kind]:6d}  {kind}")
print(f"LOAD {sum(energy.values()) * 1e3:8.3f} mW  total")
