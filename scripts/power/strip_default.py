#!/usr/bin/env python3
# ==========================================================================
#  strip_default.py : scan flop CLK power without its default table
# ==========================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
args = parser.parse_args()

text = open(args.source).read()


def block_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("FAIL unbalanced braces in " + args.source)


# Internal power groups of CLK without a when condition
removed = 0
for cell in ('sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2'):
    cell_start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, text).start()
    cell_end = block_end(text, cell_start)
    pin_start = re.compile(r'pin\s*\(\s*"?CLK"?\s*\)').search(text, cell_start, cell_end).start()
    pin_end = block_end(text, pin_start)
    body = text[pin_start:pin_end]
    kept = []
    position = 0
    for match in re.finditer(r'internal_power\s*\(\s*\)\s*\{', body):
        if match.start() < position:
            continue
        end = block_end(body, match.start())
        group = body[match.start():end]
        kept.append(body[position:match.start()])
        if 'when' in group:
            kept.append(group)
        else:
            removed += 1
        position = end
    kept.append(body[position:])
    text = text[:pin_start] + ''.join(kept) + text[pin_end:]

if removed != 2:
    raise SystemExit(f"FAIL {removed} default CLK power groups found, 2 expected")
open(args.target, 'w').write(text)
print(f"STRIP removed {removed} default CLK power groups")
