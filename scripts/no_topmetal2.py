#!/usr/bin/env python3
# ============================================================================
# no_topmetal2.py : TopMetal2 kept free, wide top-metal spacing
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL1 = 126
TOPMETAL2 = 134
DRAWING = 0
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL no_topmetal2: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def load(path, lefs, layer_map):
    if not path.is_file():
        fail(f"no layout {path}")
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        if not layer_map or not layer_map.is_file():
            fail("a DEF needs the layer map")
        for lef in lefs:
            if not lef.is_file():
                fail(f"no LEF {lef}")
        options.lefdef_config.map_file = str(layer_map)
        options.lefdef_config.lef_files = [str(lef) for lef in lefs]
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    result = db.Region(top.begin_shapes_rec(index))
    result.merged_semantics = True
    return result.merged()


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every shape on any datatype of TopMetal2, texts included.
def topmetal2_shapes(layout, top):
    count = 0
    first = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != TOPMETAL2:
            continue
        for shape in top.begin_shapes_rec(index).each():
            count += 1
            if first is None:
                box = shape.shape().bbox().transformed(shape.trans())
                first = f"{layout.get_info(index)} at ({box.left * layout.dbu:g}, {box.bottom * layout.dbu:g})"
    return count, first


# Lines wider than WIDE_UM keep SPACE_UM to any line where they run side by
# side for more than RUN_UM. The wide parts are found by an opening of half
# the width.
def wide_spacing(layout, metal):
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.separation_check(
        wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
        int(round(RUN_UM / dbu)) + 1, None)
    return wide, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path)
    parser.add_argument("--lef", type=Path, nargs="*", default=[])
    parser.add_argument("--map", type=Path)
    parser.add_argument("--markers", type=Path)
    args = parser.parse_args()

    layout, top = load(args.layout, args.lef, args.map)
    figures = []
    misses = []

    count, first = topmetal2_shapes(layout, top)
    figures.append(f"{count} TopMetal2 shapes")
    if count:
        misses.append(f"{count} shapes on TopMetal2, first {first}")

    tm1 = region(layout, top, TOPMETAL1, DRAWING)
    if tm1.is_empty():
        fail(f"{args.layout} has no TopMetal1, so it is not a complete layout")
    markers = db.Layout()
    markers.dbu = layout.dbu
    marker_top = markers.create_cell(top.name)
    for name, metal in (("TopMetal1", tm1), ("TopMetal2", region(layout, top, TOPMETAL2, DRAWING))):
        wide, pairs = wide_spacing(layout, metal)
        wide_count = len(list(wide.each()))
        figures.append(f"{name} {metal.count()} lines, {wide_count} wide, {pairs.size()} spacing faults")
        if pairs.size():
            edge = next(iter(pairs.each())).first
            misses.append(f"{pairs.size()} {name} pairs under {SPACE_UM:g} um beside a line over "
                          f"{WIDE_UM:g} um wide, first at ({edge.p1.x * layout.dbu:g}, {edge.p1.y * layout.dbu:g})")
            marker_top.shapes(markers.layer(1000, 0 if name == "TopMetal1" else 1)).insert(pairs.polygons())

    if args.markers:
        markers.write(str(args.markers))

    summary = ", ".join(figures)
    if misses:
        fail(f"{summary}: " + "; ".join(misses))
    print(f"PASS no_topmetal2: {summary} (wide over {WIDE_UM:g} um, space {SPACE_UM:g} um, run over {RUN_UM:g} um)")


if __name__ == "__main__":
    main()
