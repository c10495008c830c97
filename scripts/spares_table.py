#!/usr/bin/env python3
# ==========================================================================
#  spares_table.py : cluster table for the integration notes
# ==========================================================================

import argparse
import re
import sys

UNITS = {
    "regs": "register file",
    "reg_port": "register port",
    "meas_buffer": "measurement buffer",
    "coef_store": "coefficient store",
    "raw_writer": "raw writer",
    "feedthrough": "feed-through",
    "spine": "spine",
    "other": "none named",
}


def unit_name(label):
    if label in UNITS:
        return UNITS[label]
    found = re.match(r"^(group|coef|raw)_?(\d+)$", label)
    if found:
        kind = {"group": "group", "coef": "bank capture", "raw": "raw bank capture"}[found.group(1)]
        return f"{kind} {found.group(2)}" if kind == "group" else f"{kind}, {found.group(2)}"
    return label.replace("_", " ")


def main():
    parser = argparse.ArgumentParser(description="cluster table from the spare report")
    parser.add_argument("report")
    parser.add_argument("--no-clock", action="store_true",
                        help="leave out the leaf columns, for spares placed ahead of the clock tree")
    args = parser.parse_args()

    rows = []
    with open(args.report) as report:
        header = report.readline().split()
        for line in report:
            words = line.split()
            if not words:
                break
            entry = dict(zip(header, words))
            rows.append((entry["cluster"], f"{float(entry['x_um']):,.1f}", f"{float(entry['y_um']):,.1f}",
                         unit_name(entry["unit"]), entry["leaf_um"], entry.get("clock", "")))
    if not rows:
        sys.exit(f"no cluster in {args.report}")

    titles = ("Cluster", "x (um)", "y (um)", "Unit", "Leaf (um)", "Clock leaf nets")
    columns = 4 if args.no_clock else 6
    titles = titles[:columns]
    widths = [max(len(titles[i]), *(len(row[i]) + (4 if i == 5 else 0) for row in rows)) for i in range(columns)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    print(rule)
    for row in rows:
        nets = ", ".join(f"``{net}``" for net in row[5].split(",")) if row[5] else ""
        cells = (row[0], row[1], row[2], row[3], row[4], nets)[:columns]
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
