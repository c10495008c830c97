#!/usr/bin/env python3
# ==========================================================================
#  resize_lists.py : clock cells to resize in the what-if sessions
# ==========================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('--out', required=True)
args = parser.parse_args()

# Clock cells that drive flop clock pins
drives_flops = set()
current = None
for line in open(f"{args.out}/clock_nets.txt"):
    if line.startswith('NET '):
        current = line.split()[1]
    elif re.match(r'\s+\S+/CLK input \(sg13g2_s?dfrbp', line):
        drives_flops.add(current)

leaf, pads, hubs = [], [], []
for line in list(open(f"{args.out}/clock_cells.tsv"))[1:]:
    name, cell, root = line.split('\t')[:3]
    if root != 'clk':
        continue
    if name.startswith('clkbuf_') and cell in ('sg13g2_inv_16', 'sg13g2_inv_8'):
        if name in drives_flops:
            leaf.append((name, 'sg13g2_inv_4'))
        elif cell == 'sg13g2_inv_16':
            leaf.append((name, 'sg13g2_inv_8'))
    elif name.startswith('clk_pad') and cell == 'sg13g2_buf_4':
        pads.append((name, 'sg13g2_buf_1'))
    elif name.startswith(('clk_free_hub', 'clk_gated_hub')) and cell == 'sg13g2_buf_16':
        hubs.append((name, 'sg13g2_buf_8'))

for label, items in (('leaf', leaf), ('pads', pads), ('hubs', hubs)):
    if not items:
        raise SystemExit(f"FAIL no {label} cells to resize")
    with open(f"{args.out}/resize_{label}.txt", 'w') as handle:
        for name, cell in items:
            handle.write(f"{name} {cell}\n")
    print("RESIZE", label, len(items))
