#!/usr/bin/env python3
# ============================================================================
# em_check.py : supply currents against the DC electromigration limits
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
SLACK_UM = 0.002
# The solver joins a via to the nearest nodes of its two layers, which can
# lie a few um from its cuts.
VIA_REACH_UM = 3.0


def fail(message):
    print(f"FAIL em_check: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Technology limits
# ----------------------------------------------------------------------------

# Layers in stack order with their type, minimum width and DCCURRENTDENSITY
# AVERAGE, which is in mA per um of width for routing layers and mA per cut
# for cut layers.
def read_limits(path):
    if not path.is_file():
        fail(f"no technology LEF {path}")
    layers = []
    current = None
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            current = {"name": match.group(1), "type": None, "limit": None, "width": None}
            layers.append(current)
        elif current and (match := re.match(r"TYPE\s+(\w+)\s*;", line)):
            current["type"] = match.group(1)
        elif current and (match := re.match(r"WIDTH\s+([0-9.]+)\s*;", line)):
            current["width"] = float(match.group(1))
        elif current and (match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)):
            current["limit"] = float(match.group(1))
        elif current and line.startswith("DCCURRENTDENSITY"):
            fail(f"unparsed rule of {current['name']}: {line}")
        elif current and re.match(rf"END\s+{re.escape(current['name'])}\s*$", line):
            current = None
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not any(layer["limit"] for layer in stack):
        fail(f"{path} holds no DCCURRENTDENSITY")
    return stack


def cut_between(stack, lower, upper):
    names = [layer["name"] for layer in stack]
    if lower not in names or upper not in names:
        return None
    first, second = sorted((names.index(lower), names.index(upper)))
    between = [layer for layer in stack[first + 1:second] if layer["type"] == "CUT"]
    return between[0] if second - first == 2 and len(between) == 1 else None


# ----------------------------------------------------------------------------
# Layout shapes
# ----------------------------------------------------------------------------

class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, payload):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.cells[key, i, j].append((box, payload))

    def near(self, key, x, y):
        return self.cells.get((key, int(x // BUCKET_UM), int(y // BUCKET_UM)), [])


def read_shapes(path):
    if not path.is_file():
        fail(f"no shapes file {path}")
    wires = Index()
    vias = Index()
    nets = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, net, layer = fields[:3]
                box = tuple(float(value) for value in fields[3:7])
                if kind in ("wire", "pin") and len(fields) == 7:
                    wires.add((net, layer), box, None)
                elif kind == "via" and len(fields) == 8:
                    cuts = int(fields[7])
                    reach = (box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM,
                             box[2] + VIA_REACH_UM, box[3] + VIA_REACH_UM)
                    vias.add((net, layer), reach, (box, cuts))
                else:
                    raise ValueError
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()!r}")
            nets.add(net)
    if not nets:
        fail(f"{path} is empty")
    return wires, vias, nets


def inside(box, x, y):
    return box[0] - SLACK_UM <= x <= box[2] + SLACK_UM and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM


# Width across the current: the widest shape that holds both nodes, measured
# across the segment's direction.
def width(wires, net, layer, x0, y0, x1, y1):
    best = None
    for box, _ in wires.near((net, layer), x0, y0):
        if inside(box, x0, y0) and inside(box, x1, y1):
            across = box[3] - box[1] if abs(x1 - x0) >= abs(y1 - y0) else box[2] - box[0]
            best = across if best is None else max(best, across)
    return best


# The via array nearest the segment, and its number of cuts.
def via_cuts(vias, net, layer, x0, y0, x1, y1):
    best = None
    for point in ((x0, y0), (x1, y1)):
        for box, (cuts_box, cuts) in vias.near((net, layer), *point):
            if not inside(box, *point):
                continue
            cx = (cuts_box[0] + cuts_box[2]) / 2
            cy = (cuts_box[1] + cuts_box[3]) / 2
            distance = min(abs(cx - x0) + abs(cy - y0), abs(cx - x1) + abs(cy - y1))
            if best is None or distance < best[0]:
                best = (distance, cuts)
    return None if best is None else best[1]


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

# A segment inside a cell's own supply pin lies on no shape of the layout.
# It is judged at the layer's minimum width, or at one cut, which can only
# overstate its density. Where even that bound is exceeded, the segment
# cannot be judged and the check fails.
def judge(path, net, stack, wires, vias):
    limits = {layer["name"]: layer for layer in stack}
    worst = None
    worst_shape = None
    over = []
    unmatched = []
    rows = 0
    bounded = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                lower, upper = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                amps = abs(float(row[6]))
            except ValueError:
                fail(f"unparsed line {number} of {path}: {','.join(row)!r}")
            rows += 1
            milliamps = amps * 1e3
            if lower == upper:
                layer = limits.get(lower)
                if layer is None or layer["type"] != "ROUTING":
                    fail(f"line {number} of {path}: {lower} is no routing layer")
                if layer["limit"] is None:
                    fail(f"{lower} has no DCCURRENTDENSITY")
                across = width(wires, net, lower, x0, y0, x1, y1)
                if across is None:
                    if layer["width"] is None or milliamps > layer["width"] * layer["limit"]:
                        unmatched.append((number, lower, x0, y0))
                        continue
                    bounded += 1
                    across = None
                on_shape = across is not None
                across = across if on_shape else layer["width"]
                allowed = across * layer["limit"]
                where = f"{lower} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {across:g} um wide"
            else:
                layer = cut_between(stack, lower, upper)
                if layer is None:
                    fail(f"line {number} of {path}: no single cut layer between {lower} and {upper}")
                if layer["limit"] is None:
                    fail(f"{layer['name']} has no DCCURRENTDENSITY")
                cuts = via_cuts(vias, net, layer["name"], x0, y0, x1, y1)
                if cuts is None:
                    if milliamps > layer["limit"]:
                        unmatched.append((number, layer["name"], x0, y0))
                        continue
                    bounded += 1
                    cuts = None
                on_shape = cuts is not None
                cuts = cuts if on_shape else 1
                allowed = cuts * layer["limit"]
                where = f"{layer['name']} at ({x1:g}, {y1:g}), {cuts} cuts"
            share = milliamps / allowed
            if worst is None or share > worst[0]:
                worst = (share, milliamps, allowed, where)
            if on_shape and (worst_shape is None or share > worst_shape[0]):
                worst_shape = (share, milliamps, allowed, where)
            if share > 1.0:
                over.append((share, milliamps, allowed, where))
    if rows == 0:
        fail(f"{path} holds no segments")
    return rows, bounded, worst, worst_shape, over, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--shapes", type=Path, required=True)
    parser.add_argument("--currents", type=Path, required=True,
                        help="folder that holds NET.current.csv for every supply net")
    args = parser.parse_args()

    stack = read_limits(args.lef)
    wires, vias, nets = read_shapes(args.shapes)
    if not args.currents.is_dir():
        fail(f"no current folder {args.currents}")

    worst = None
    over = []
    total = 0
    for net in sorted(nets):
        path = args.currents / f"{net}.current.csv"
        if not path.is_file():
            fail(f"no current file for {net} ({path})")
        rows, bounded, net_worst, shape_worst, net_over, unmatched = judge(path, net, stack, wires, vias)
        if unmatched:
            number, layer, x, y = unmatched[0]
            fail(f"{len(unmatched)} of {rows} segments of {net} lie on no shape of the layout, "
                 f"first line {number} on {layer} at ({x:g}, {y:g})")
        if shape_worst:
            share, milliamps, allowed, where = shape_worst
            print(f"{net:6s} {rows - bounded:8d} segments on the supply wires and vias, "
                  f"worst {100 * share:.1f}% ({milliamps:.4g} of {allowed:.4g} mA, {where})")
        share, milliamps, allowed, where = net_worst
        print(f"{net:6s} {bounded:8d} segments off them, at minimum width or one cut, "
              f"worst of all {100 * share:.1f}% ({milliamps:.4g} of {allowed:.4g} mA, {where})")
        total += rows
        over += [(net,) + item for item in net_over]
        if worst is None or share > worst[1]:
            worst = (net, share, milliamps, allowed, where)

    for net, share, milliamps, allowed, where in sorted(over, key=lambda item: -item[1])[:10]:
        print(f"over   {net} {100 * share:.0f}%  {milliamps:.4g} of {allowed:.4g} mA  {where}")
    net, share, milliamps, allowed, where = worst
    if over:
        fail(f"{len(over)} of {total} segments over their limit, worst {100 * share:.0f}% "
             f"({net}, {milliamps:.4g} of {allowed:.4g} mA, {where})")
    print(f"PASS em_check: worst {100 * share:.1f}% of the limit over {total} segments "
          f"({net}, {milliamps:.4g} of {allowed:.4g} mA, {where})")


if __name__ == "__main__":
    main()
