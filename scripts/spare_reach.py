#!/usr/bin/env python3
# ==========================================================================
#  spare_reach.py : spare clusters against every logic cell
# ==========================================================================

import argparse
import collections
import re
import sys

import numpy as np

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path, sizes):
    scale = 1000.0
    cells = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = COMPONENT.match(line)
                if not found:
                    continue
                name, cell, x, y, orient = found.groups()
                if cell not in sizes:
                    sys.exit(f"FAIL spare_reach: no LEF size for {cell}")
                width, height = sizes[cell]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(x) / scale
                y = int(y) / scale
                cells.append((name.replace("\\", ""), cell, x, y, x + width, y + height))
    return cells


# The span of free rows above and below each point along its own x, between
# the macros that stand over that x. A vertical wire can run only inside it.
def free_spans(x, y, macros, halo, low, high):
    span_low = np.full(len(x), low)
    span_high = np.full(len(x), high)
    for x_low, y_low, x_high, y_high in macros:
        over = (x >= x_low - halo) & (x <= x_high + halo)
        below = over & (y_high < y)
        above = over & (y_low > y)
        span_low = np.where(below, np.maximum(span_low, y_high), span_low)
        span_high = np.where(above, np.minimum(span_high, y_low), span_high)
    return span_low, span_high


def main():
    parser = argparse.ArgumentParser(description="spare clusters against every logic cell")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=300.0, help="um, Manhattan")
    parser.add_argument("--min-count", type=int, default=940)
    parser.add_argument("--halo", type=float, default=5.0)
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    cells = read_def(args.def_file, sizes)
    if not cells:
        sys.exit(f"FAIL spare_reach: no placed component in {args.def_file}")

    macros = [c[2:] for c in cells if classes.get(c[1], "").startswith("BLOCK")]
    logic = [c for c in cells if classes.get(c[1]) == "CORE" and not SPARE.match(c[0])]
    clusters = collections.defaultdict(list)
    types = collections.Counter()
    for name, cell, x_low, y_low, x_high, y_high in cells:
        found = SPARE.match(name)
        if found:
            clusters[found.group(1)].append(((x_low + x_high) / 2, (y_low + y_high) / 2))
            types[found.group(2)] += 1
    spare_count = sum(types.values())

    failed = []
    if spare_count < args.min_count:
        failed.append(f"{spare_count} spare cells, under the floor of {args.min_count}")
    if not clusters:
        print("FAIL spare_reach: no spare cluster in the layout")
        return 1

    names = sorted(clusters)
    centre = np.array([np.mean(clusters[name], axis=0) for name in names])
    box = np.array([c[2:] for c in logic])
    cell_x = (box[:, 0] + box[:, 2]) / 2
    cell_y = (box[:, 1] + box[:, 3]) / 2
    low = min(min(c[3] for c in cells), 0.0)
    high = max(c[5] for c in cells)
    cell_low, cell_high = free_spans(cell_x, cell_y, macros, args.halo, low, high)
    centre_low, centre_high = free_spans(centre[:, 0], centre[:, 1], macros, args.halo, low, high)

    # A cluster serves a cell when one of the two L-shaped routes between
    # them runs north or south across no macro.
    distance = np.abs(cell_x[:, None] - centre[None, :, 0]) + np.abs(cell_y[:, None] - centre[None, :, 1])
    seen = ((centre[None, :, 1] >= cell_low[:, None]) & (centre[None, :, 1] <= cell_high[:, None])) | \
           ((cell_y[:, None] >= centre_low[None, :]) & (cell_y[:, None] <= centre_high[None, :]))
    distance = np.where(seen, distance, np.inf)
    nearest = distance.min(axis=1)
    serving = distance.argmin(axis=1)
    worst = int(np.argmax(nearest))

    print(f"spare cells     {spare_count}")
    print("by type         " + "  ".join(f"{kind} {types[kind]}" for kind in sorted(types)))
    print(f"clusters        {len(names)}")
    print(f"logic cells     {len(logic)}")
    print(f"mean distance   {np.mean(nearest[np.isfinite(nearest)]):.1f} um")
    print(f"worst distance  {nearest[worst]:.1f} um, {logic[worst][0]} at "
          f"{cell_x[worst]:.1f} {cell_y[worst]:.1f} um, cluster {names[serving[worst]]}")
    beyond = int(np.sum(nearest > args.reach))
    if beyond:
        failed.append(f"{beyond} logic cells farther than {args.reach:.0f} um from every cluster")

    for line in failed:
        print(f"FAIL spare_reach: {line}")
    if failed:
        return 1
    print(f"PASS spare_reach: every logic cell within {args.reach:.0f} um of a cluster, "
          f"{spare_count} spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
