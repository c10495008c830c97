#!/usr/bin/env python3
# ============================================================================
# feed_points.py : supply feed points under the chip's TopMetal2 straps
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

CONFIG_NAME = "snipefly"
INCLUDES = ["signoff/snipefly.limits.toml", "signoff/snipefly_base.toml"]
RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
# A rectangle this many times longer than wide is a strap, not a stub.
STRAP_ASPECT = 10


def fail(message):
    print(f"FAIL feed_points: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit rules
# ----------------------------------------------------------------------------

def read_rules(path):
    if not path.is_file():
        fail(f"no rule values {path}")
    try:
        values = json.loads(path.read_text())["drc_rules"]
        return {key: float(values[key]) for key in ("TM2_a", "TM2_b", "TM2_bR", "TM2_bR_w", "TM2_bR_cr")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} lacks the TopMetal2 rules: {error}")


# Each strap runs across the whole block, so its parallel run with its
# neighbours is the block's width or height. The deck counts a line as wide
# above TM2_bR_w; a line of exactly that width is held to TM2.bR as well.
def check_straps(rules, width, pitch, run):
    space = pitch / 2 - width
    misses = []
    if width < rules["TM2_a"]:
        misses.append(f"width {width:g} um is under TM2.a ({rules['TM2_a']:g} um)")
    if space < rules["TM2_b"]:
        misses.append(f"space {space:g} um is under TM2.b ({rules['TM2_b']:g} um)")
    wide = width >= rules["TM2_bR_w"] and run > rules["TM2_bR_cr"]
    if wide and space < rules["TM2_bR"]:
        misses.append(f"space {space:g} um between lines {width:g} um wide over a {run:g} um run "
                      f"is under TM2.bR ({rules['TM2_bR']:g} um)")
    if misses:
        fail("the straps break the kit's TopMetal2 rules: " + "; ".join(misses))
    return space, wide


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def number(token, where):
    try:
        return int(token)
    except ValueError:
        fail(f"{where}: {token!r} is not a whole number of database units")


def point(tokens, index, where):
    if tokens[index:index + 4][::3] != ["(", ")"]:
        fail(f"{where}: expected a point at {' '.join(tokens[index:index + 4])!r}")
    return number(tokens[index + 1], where), number(tokens[index + 2], where), index + 4


# One pin statement, from its name to the closing semicolon. Shapes are
# returned as (layer, box) in die coordinates.
def parse_pin(tokens, where):
    name = tokens[1]
    net = None
    shapes = []
    pending = []
    placed = False
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token != "+":
            fail(f"{where}: unexpected {token!r} in pin {name}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            net = tokens[index]
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            if keyword == "PORT" and pending:
                fail(f"{where}: a port of pin {name} has shapes but no placement")
        elif keyword in ("DIRECTION", "USE"):
            index += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = point(tokens, index, where)
            x1, y1, index = point(tokens, index, where)
            pending.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, index = point(tokens, index, where)
            orient = tokens[index]
            index += 1
            if orient not in ORIENTS:
                fail(f"{where}: pin {name} has an unknown orientation {orient}")
            turn = ORIENTS[orient]
            for layer, (left, low, right, high) in pending:
                corners = [turn(left, low), turn(right, high)]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
            pending = []
            placed = True
        else:
            fail(f"{where}: pin {name} holds {keyword}, which is not read")
    if pending:
        fail(f"{where}: pin {name} has shapes but no placement" if not placed
             else f"{where}: the last port of pin {name} has no placement")
    return name, net, shapes


def read_def(path, nets, layer):
    if not path.is_file():
        fail(f"no DEF {path}")
    units = None
    die = None
    pins = {net: [] for net in nets}
    statement = []
    in_pins = False
    done = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.strip()
            if not in_pins:
                if match := re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text):
                    units = int(match.group(1))
                elif match := re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text):
                    die = tuple(int(value) for value in match.groups())
                elif text.startswith("DIEAREA"):
                    fail(f"line {line_number} of {path}: the die is not a rectangle: {text}")
                elif re.match(r"PINS\s+\d+\s*;", text):
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                done = True
                break
            statement.append(text)
            if text.endswith(";"):
                tokens = tokens_of(" ".join(statement))
                statement = []
                if not tokens or tokens[0] != "-":
                    fail(f"line {line_number} of {path}: not a pin statement: {text}")
                name, net, shapes = parse_pin(tokens, f"line {line_number} of {path}")
                if net in pins:
                    pins[net] += [box for on, box in shapes if on == layer]
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA before its pins")
    if not done:
        fail(f"{path} has no complete PINS section")
    for net, boxes in pins.items():
        if not boxes:
            fail(f"{path} has no {layer} pin shape on {net}")
    return units, die, pins


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def direction_of(pins, path):
    found = set()
    for boxes in pins.values():
        for left, low, right, high in boxes:
            if high - low >= STRAP_ASPECT * (right - left):
                found.add("vertical")
            elif right - left >= STRAP_ASPECT * (high - low):
                found.add("horizontal")
    if len(found) != 1:
        fail(f"the supply pins of {path} run " + (" and ".join(sorted(found)) or "in no clear direction"))
    return found.pop()


# Pin rectangles as (cross start, cross end, along start, along end), with
# touching pieces of one strap joined.
def straps_of(boxes, vertical):
    pieces = {}
    for left, low, right, high in boxes:
        cross, along = ((left, right), (low, high)) if vertical else ((low, high), (left, right))
        pieces.setdefault(cross, []).append(along)
    joined = []
    for cross, spans in sorted(pieces.items()):
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                joined.append((*cross, start, end))
                start, end = low, high
        joined.append((*cross, start, end))
    return joined


def feed_points(pins, die, vertical, nets, pitch, width, offset):
    low, high = (die[1], die[3]) if vertical else (die[0], die[2])
    half = width // 2
    lines = []
    position = low + offset
    turn = 0
    while position + half <= high:
        if position - half >= low:
            lines.append((nets[turn % 2], position))
        position += pitch // 2
        turn += 1
    points = {net: [] for net in nets}
    for net, boxes in pins.items():
        straps = straps_of(boxes, vertical)
        seen = set()
        for line_net, centre in lines:
            if line_net != net:
                continue
            for cross_low, cross_high, along_low, along_high in straps:
                if along_low <= centre - half and centre + half <= along_high:
                    middle = (cross_low + cross_high) // 2
                    spot = (middle, centre) if vertical else (centre, middle)
                    if spot not in seen:
                        seen.add(spot)
                        points[net].append(spot)
        points[net].sort(key=lambda spot: (spot[1], spot[0]))
    return points


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def render(args, target, units, die, vertical, points, space, wide, layer):
    digits = len(str(units)) - 1

    def um(value):
        return f"{value / units:.{digits}f}"

    command = (f"scripts/feed_points.py {args.def_file} --pitch {args.pitch:g} --width {args.width:g} "
               f"--offset {args.offset:g} --first {args.nets[0]} --second {args.nets[1]} --views {args.views}"
               + (f" --window {args.window[0]} {args.window[1]}" if args.window else ""))
    edge = "lower" if vertical else "left"
    run = (die[2] - die[0]) if vertical else (die[3] - die[1])
    counts = ", ".join(f"{len(points[net])} on {net}" for net in args.nets)
    out = [
        "# " + "=" * 76,
        f"# {target.name} : generated supply feed points, do not edit",
        "# " + "=" * 76,
        "# Generated from the final DEF by",
        f"#     {command}",
        "# and compared with the layout by 'make ir-feed'.",
        "#",
        f"# The chip's TopMetal2 straps run {'horizontally' if vertical else 'vertically'}, "
        f"{args.width:g} um wide, {args.nets[0]} and {args.nets[1]}",
        f"# alternating every {args.pitch / 2:g} um ({args.pitch:g} um between straps of one net), the first",
        f"# ({args.nets[0]}) centred {args.offset:g} um from the block's {edge} edge. Neighbours are",
        f"# {space:g} um apart over a {run / units:g} um run"
        + (", which TM2.bR allows for wide lines." if wide else "."),
        f"# Each crossing with a {layer} pin is a feed point: {counts}.",
        "",
        f'name    = "{CONFIG_NAME}"',
        "include = [" + ", ".join(f'"{path}"' for path in INCLUDES + [args.views]) + "]",
        "",
        "[decks]",
        "extra_rules = false",
        "",
        "[power]",
    ]
    if args.window:
        out += [f'from_ns = "{args.window[0]}"', f'to_ns   = "{args.window[1]}"']
    for net in args.nets:
        out.append(f"sources.{net} = [")
        out += [f'    ["{layer}", {um(x)}, {um(y)}],' for x, y in points[net]]
        out.append("]")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--pitch", type=float, required=True, help="um between straps of one net")
    parser.add_argument("--width", type=float, required=True, help="strap width in um")
    parser.add_argument("--offset", type=float, required=True, help="um from the block edge to the first strap's centre")
    parser.add_argument("--first", default="VDD")
    parser.add_argument("--second", default="VSS")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--views", required=True,
                        help="configuration that names the release's design and layout files")
    parser.add_argument("--rules", type=Path, default=Path(os.path.expandvars(RULES)))
    parser.add_argument("--window", nargs=2, metavar=("FROM", "TO"),
                        help="the power check's window, as times or figures of the bench")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--check", type=Path, help="compare with this file instead of writing")
    args = parser.parse_args()
    args.nets = [args.first, args.second]

    if args.pitch <= 0 or args.width <= 0 or args.offset < 0:
        fail("pitch and width must be positive and the offset not negative")
    rules = read_rules(args.rules)
    units, die, pins = read_def(args.def_file, args.nets, args.layer)

    sizes = {}
    for name in ("pitch", "width", "offset"):
        value = getattr(args, name) * units
        if abs(value - round(value)) > 1e-6 or (name == "pitch" and round(value) % 2):
            fail(f"--{name} {getattr(args, name):g} is off the {1 / units:g} um database grid")
        sizes[name] = int(round(value))
    if sizes["width"] % 2:
        fail(f"--width {args.width:g} has no centre on the database grid")

    vertical = direction_of(pins, args.def_file) == "vertical"
    run = (die[2] - die[0]) if vertical else (die[3] - die[1])
    space, wide = check_straps(rules, args.width, args.pitch, run / units)
    points = feed_points(pins, die, vertical, args.nets, sizes["pitch"], sizes["width"], sizes["offset"])
    for net in args.nets:
        if not points[net]:
            fail(f"no strap of {net} crosses a {args.layer} pin of {net}")

    target = args.check or args.out or Path("snipefly_feed.toml")
    text = render(args, target, units, die, vertical, points, space, wide, args.layer)
    summary = ", ".join(f"{net} {len(points[net])} points" for net in args.nets)
    if args.check:
        if not args.check.is_file():
            fail(f"no configuration {args.check}")
        if args.check.read_text() != text:
            fail(f"{args.check} differs from the feed points of {args.def_file}; regenerate it")
        print(f"PASS feed_points: {args.check} matches {args.def_file} ({summary})")
    elif args.out:
        args.out.write_text(text)
        print(f"feed_points: wrote {args.out} ({summary})")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
