#!/usr/bin/env python3
# ============================================================================
# no_topmetal2_case.py : small layouts for the top-metal check
# ============================================================================

import argparse

import klayout.db as db


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--faults", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    tm1 = layout.layer(126, 0)
    tm2 = layout.layer(134, 0)

    # Allowed: wide lines 6 um apart, a short 3 um gap, and narrow lines.
    box(top, tm1, 0, 0, 10, 200)
    box(top, tm1, 16, 0, 26, 200)
    box(top, tm1, 29, 0, 31, 30)
    box(top, tm1, 40, 0, 44, 200)
    box(top, tm1, 46, 0, 50, 200)

    # Faults: a narrow line 3 um beside a wide one for 150 um, and a
    # TopMetal2 box.
    if args.faults:
        box(top, tm1, 60, 0, 70, 200)
        box(top, tm1, 73, 20, 75, 170)
        box(top, tm2, 100, 0, 120, 20)

    layout.write(args.output)


if __name__ == "__main__":
    main()
