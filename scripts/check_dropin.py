#!/usr/bin/env python3
# ============================================================================
# check_dropin.py : drop-in check of a new layout against a release
# ============================================================================

import argparse
import hashlib
import os
import shlex
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

MACRO_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SUPPLY_NETS = ("VDD", "VSS")
CHIP_LAYERS = ("Metal5", "TopVia1", "TopMetal1")
LOWER_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4")
CUT_LAYERS = {"Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

# Wires on these layers go into the reference line by line. The rest (vias
# and the short Metal3 patches at each rail crossing, some 15,000 a net) are
# grouped by column and kept as a count and a hash of each column.
LISTED_LAYERS = {"Metal1", "Metal5", "TopMetal1"}

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 3


class InputError(Exception):
    pass


def unescape(name):
    out = []
    chars = iter(name)
    for char in chars:
        out.append(next(chars, "") if char == "\\" else char)
    return "".join(out)


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for token in line.split("#", 1)[0].split():
                    self.items.append((number, token))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][1]

    def next(self):
        if self.position >= len(self.items):
            raise InputError(f"{self.path}: the file ends inside a statement")
        token = self.items[self.position][1]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def fail(self, message):
        line = self.items[max(self.position - 1, 0)][0] if self.items else 0
        raise InputError(f"{self.path}:{line}: {message}")

    def expect_end(self, name):
        if self.next() != "END" or (name is not None and self.next() != name):
            self.fail(f"END {name or ''} expected")


def number(tokens, text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        tokens.fail(f"'{text}' is not a number")
    if not value.is_finite():
        tokens.fail(f"'{text}' is not a number")
    return value


def microns(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def read_geometry(tokens, block):
    shapes = []
    port_class = None
    layer = None
    while True:
        token = tokens.peek()
        if token == "END":
            tokens.next()
            return port_class, shapes
        words = tokens.statement()
        if not words:
            tokens.fail(f"an empty statement in {block}")
        keyword = words[0]
        if keyword == "LAYER":
            layer = " ".join(words[1:])
            continue
        if keyword == "CLASS":
            port_class = " ".join(words[1:])
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            tokens.fail(f"'{keyword}' in {block} is not read")
        values = words[1:]
        mask = ""
        if values[:1] == ["MASK"]:
            mask = values[1]
            values = values[2:]
        if keyword == "VIA":
            if len(values) != 3:
                tokens.fail("VIA needs a point and a name")
            shapes.append(("VIA", values[2], mask, number(tokens, values[0]), number(tokens, values[1])))
            continue
        if layer is None:
            tokens.fail(f"{keyword} ahead of any LAYER in {block}")
        points = [number(tokens, value) for value in values]
        if keyword == "RECT":
            if len(points) != 4:
                tokens.fail("RECT needs four values")
            x1, y1, x2, y2 = points
            points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        if keyword == "PATH":
            if len(points) < 2 or len(points) % 2:
                tokens.fail("PATH needs pairs of values")
        if keyword == "POLYGON":
            if len(points) < 6 or len(points) % 2:
                tokens.fail("POLYGON needs three points or more")
        shapes.append((keyword, layer, mask) + tuple(points))


def shape_text(shape):
    kind, name, mask = shape[:3]
    values = " ".join(microns(value) for value in shape[3:])
    mask_text = f" MASK {mask}" if mask else ""
    return f"{name} {kind}{mask_text} {values}"


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": [], "antenna": [], "other": []}
    while True:
        token = tokens.peek()
        if token == "END":
            tokens.expect_end(name)
            break
        if token == "PORT":
            tokens.next()
            port_class, shapes = read_geometry(tokens, f"PIN {name}")
            pin["ports"].append((port_class, tuple(sorted(shapes))))
            continue
        words = tokens.statement()
        if not words:
            tokens.fail(f"an empty statement in PIN {name}")
        keyword = words[0]
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword] = " ".join(words[1:])
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif keyword in ("MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY",
                         "TAPERRULE"):
            pin["other"].append(" ".join(words))
        else:
            tokens.fail(f"'{keyword}' in PIN {name} is not read")
    pin["ports"].sort()
    pin["antenna"].sort()
    pin["other"].sort()
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "header": {}, "pins": {}, "obs": []}
    while True:
        token = tokens.peek()
        if token == "END":
            tokens.expect_end(name)
            return macro
        if token == "PIN":
            tokens.next()
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if token == "OBS":
            tokens.next()
            macro["obs"].extend(read_geometry(tokens, "OBS")[1])
            continue
        words = tokens.statement()
        if not words:
            tokens.fail(f"an empty statement in MACRO {name}")
        keyword = words[0]
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                tokens.fail("SIZE needs 'w BY h'")
            macro["header"]["SIZE"] = (number(tokens, words[1]), number(tokens, words[3]))
        elif keyword == "ORIGIN":
            if len(words) != 3:
                tokens.fail("ORIGIN needs a point")
            macro["header"]["ORIGIN"] = (number(tokens, words[1]), number(tokens, words[2]))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY", "SOURCE"):
            macro["header"][keyword] = " ".join(words[1:])
        else:
            tokens.fail(f"'{keyword}' in MACRO {name} is not read")


def read_lef(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    tokens = Tokens(path)
    macros = []
    ended = False
    while tokens.peek() is not None:
        if ended:
            tokens.fail("text after END LIBRARY")
        token = tokens.next()
        if token == "MACRO":
            name = tokens.next()
            macros.append(read_macro(tokens, name))
        elif token == "UNITS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.expect_end("UNITS")
        elif token == "PROPERTYDEFINITIONS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.expect_end("PROPERTYDEFINITIONS")
        elif token == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END LIBRARY expected")
            ended = True
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        else:
            tokens.fail(f"'{token}' is not read in an abstract")
    if not ended:
        raise InputError(f"{path}: no END LIBRARY, the file is cut short")
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, an abstract holds one")
    return macros[0]


def pin_shapes(pin):
    return Counter(shape for _, shapes in pin["ports"] for shape in shapes)


def differences(reference, layout, describe):
    only_reference = sorted((reference - layout).elements())
    only_layout = sorted((layout - reference).elements())
    parts = []
    if only_reference:
        shown = ", ".join(describe(item) for item in only_reference[:SHOWN])
        parts.append(f"{len(only_reference)} only in reference ({shown})")
    if only_layout:
        shown = ", ".join(describe(item) for item in only_layout[:SHOWN])
        parts.append(f"{len(only_layout)} only in layout ({shown})")
    return "; ".join(parts)


def compare_pin(name, reference, layout):
    misses = []
    for field in ("DIRECTION", "USE", "SHAPE"):
        if reference[field] != layout[field]:
            misses.append(f"{field} {reference[field]} in reference, {layout[field]} in layout")
    if reference["ports"] != layout["ports"]:
        shapes = differences(pin_shapes(reference), pin_shapes(layout), shape_text)
        if shapes:
            misses.append(shapes)
        else:
            misses.append(f"same shapes in {len(reference['ports'])} ports against {len(layout['ports'])}")
    if reference["other"] != layout["other"]:
        misses.append(f"statements {reference['other']} against {layout['other']}")
    if misses:
        return False, ", ".join(misses)
    layers = sorted({shape[1] for shape in pin_shapes(reference)})
    count = sum(len(shapes) for _, shapes in reference["ports"])
    noun = "shape" if count == 1 else "shapes"
    return True, f"{reference['DIRECTION']} {reference['USE']}, {count} {noun} on {' '.join(layers)}"


def header_text(value, joint=" "):
    if isinstance(value, tuple):
        return joint.join(microns(part) for part in value)
    return str(value)


def check_lef(reference_path, layout_path, report):
    reference = read_lef(reference_path)
    layout = read_lef(layout_path)

    # Macro header
    report(reference["name"] == layout["name"], "macro", f"{reference['name']} against {layout['name']}")
    origin = (Decimal(0), Decimal(0))
    for field in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY",
                  "SOURCE"):
        ref_value = reference["header"].get(field)
        new_value = layout["header"].get(field)
        if field == "ORIGIN":
            # ORIGIN is not written when it is 0 0, which is LEF's default.
            ref_value = ref_value or origin
            new_value = new_value or origin
        elif ref_value is None and new_value is None:
            continue
        joint = " BY " if field == "SIZE" else " "
        if ref_value == new_value:
            report(True, field.lower(), header_text(ref_value, joint))
        else:
            report(False, field.lower(),
                   f"{header_text(ref_value, joint)} in reference, {header_text(new_value, joint)} in layout")

    # Pins
    ref_names = set(reference["pins"])
    new_names = set(layout["pins"])
    missing = sorted(ref_names - new_names)
    extra = sorted(new_names - ref_names)
    if missing or extra:
        parts = [f"{len(names)} {label} ({' '.join(names[:8])})" for label, names in
                 (("missing", missing), ("extra", extra)) if names]
        report(False, "pins", ", ".join(parts))
    else:
        report(True, "pins", f"{len(ref_names)} names alike")
    alike = 0
    for name in sorted(ref_names & new_names):
        passed, text = compare_pin(name, reference["pins"][name], layout["pins"][name])
        report(passed, f"pin {name}", text)
        alike += passed
    supplies = [name for name in ref_names if reference["pins"][name]["USE"] in ("POWER", "GROUND")]
    report(alike == len(ref_names) and not extra, "pins alike",
           f"{alike} of {len(ref_names)} pins alike, {len(supplies)} of them supplies")

    # Cover and antenna data, which follow the cells
    ref_obs = Counter(reference["obs"])
    new_obs = Counter(layout["obs"])
    layers = sorted({shape[1] for shape in ref_obs} | {shape[1] for shape in new_obs})
    for layer in layers:
        ref_count = sum(count for shape, count in ref_obs.items() if shape[1] == layer)
        new_count = sum(count for shape, count in new_obs.items() if shape[1] == layer)
        ref_layer = Counter({shape: count for shape, count in ref_obs.items() if shape[1] == layer})
        new_layer = Counter({shape: count for shape, count in new_obs.items() if shape[1] == layer})
        only_reference = sum((ref_layer - new_layer).values())
        only_layout = sum((new_layer - ref_layer).values())
        print(f"info obs {layer}: {ref_count} shapes in reference, {new_count} in layout, "
              f"{only_reference} only in reference, {only_layout} only in layout")
    antenna = sum(1 for name in ref_names & new_names
                  if reference["pins"][name]["antenna"] != layout["pins"][name]["antenna"])
    print(f"info antenna: {antenna} of {len(ref_names & new_names)} pins differ in their antenna data")


# ----------------------------------------------------------------------------
# DEF placement and supply grid
# ----------------------------------------------------------------------------

BLOCK_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                  "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                  "SCANCHAINS", "GROUPS", "BEGINEXT"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE"}


class DefReader:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.units = None
        self.die = None
        self.vias = {}
        self.via_text = {}
        self.macros = {}
        self.shapes = []
        self.nets = set()
        self.sections = set()
        self.line = 0

    def fail(self, message):
        raise InputError(f"{self.path}:{self.line}: {message}")

    def integer(self, text):
        try:
            return int(text)
        except ValueError:
            self.fail(f"'{text}' is not an integer")

    def statements(self, lines, section):
        buffer = []
        for text in lines:
            self.line += 1
            stripped = text.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("END ") and stripped.split() == ["END", section]:
                if buffer:
                    self.fail(f"a statement cut short at the end of {section}")
                return
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(buffer)
                buffer = []
        self.fail(f"no END {section}, the file is cut short")

    def read(self):
        if not os.path.isfile(self.path) and not self.path.startswith("/dev/"):
            raise InputError(f"{self.path}: no such file")
        ended = False
        with open(self.path, errors="replace") as lines:
            pending = []
            for text in lines:
                self.line += 1
                stripped = text.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if ended:
                    self.fail("text after END DESIGN")
                if pending:
                    pending.append(stripped)
                    if stripped.endswith(";"):
                        self.simple(" ".join(pending).split())
                        pending = []
                    continue
                words = stripped.split()
                keyword = words[0]
                if keyword == "END":
                    if words != ["END", "DESIGN"]:
                        self.fail(f"'{stripped}' outside any section")
                    ended = True
                elif keyword in BLOCK_SECTIONS:
                    self.section(keyword, words, lines)
                elif keyword in SIMPLE_STATEMENTS:
                    if stripped.endswith(";"):
                        self.simple(words)
                    else:
                        pending = [stripped]
                else:
                    self.fail(f"'{keyword}' is not read")
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN, the file is cut short")
        for needed in ("UNITS", "DIEAREA", "COMPONENTS", "SPECIALNETS"):
            if needed not in self.sections:
                raise InputError(f"{self.path}: no {needed} section")
        missing = [net for net in SUPPLY_NETS if net not in self.nets]
        if missing:
            raise InputError(f"{self.path}: no special net {' '.join(missing)}")

    def simple(self, words):
        keyword = words[0]
        if keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                self.fail("UNITS DISTANCE MICRONS n expected")
            self.units = self.integer(words[3])
            self.sections.add("UNITS")
        elif keyword == "DIEAREA":
            self.die = self.points(words[1:-1])
            self.sections.add("DIEAREA")

    def points(self, words):
        values = [word for word in words if word not in ("(", ")")]
        if len(values) % 2 or len(values) < 4:
            self.fail("a point list is not read")
        return tuple(self.integer(value) for value in values)

    def section(self, keyword, words, lines):
        if keyword == "BEGINEXT":
            self.skip(lines, "ENDEXT")
            return
        if len(words) != 3 or words[2] != ";":
            self.fail(f"'{' '.join(words)}' is not a section header")
        expected = self.integer(words[1])
        self.sections.add(keyword)
        handlers = {"VIAS": self.via, "COMPONENTS": self.component, "SPECIALNETS": self.special_net}
        if keyword not in handlers:
            self.skip(lines, f"END {keyword}")
            return
        handler = handlers[keyword]
        count = 0
        for statement in self.statements(lines, keyword):
            if not statement.startswith("- "):
                self.fail(f"a statement in {keyword} that does not begin with '-'")
            count += 1
            try:
                handler(statement)
            except IndexError:
                self.fail(f"a statement in {keyword} ends early")
        if count != expected:
            self.fail(f"{keyword} announces {expected} entries and holds {count}")

    def skip(self, lines, end):
        for text in lines:
            self.line += 1
            if text.strip() == end:
                return
        self.fail(f"no {end}, the file is cut short")

    def via(self, statement):
        words = statement.split()
        name = words[1]
        layers = []
        if "LAYERS" in words:
            position = words.index("LAYERS")
            layers = words[position + 1:position + 4]
        else:
            for position, word in enumerate(words):
                if word in ("RECT", "POLYGON") and position > 0 and words[position - 1] == "+":
                    layers.append(words[position + 1])
        cuts = [layer for layer in layers if layer in CUT_LAYERS]
        metals = [layer for layer in layers if layer not in CUT_LAYERS]
        if len(set(cuts)) != 1 or len(set(metals)) != 2:
            self.fail(f"via {name}: its layers are not read")
        bottom, top = sorted(set(metals), key=layers.index)
        self.vias[name] = (bottom, cuts[0], top)
        self.via_text[name] = " ".join(words[2:-1])

    def component(self, statement):
        words = statement.split(None, 3)
        if len(words) < 3:
            self.fail("a component without a master")
        if words[2] not in self.masters:
            return
        words = statement.split()
        name = unescape(words[1])
        placement = ("UNPLACED", None, None, "-")
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[position - 1] == "+":
                if words[position + 1] != "(" or words[position + 4] != ")":
                    self.fail(f"component {name}: its placement is not read")
                x = self.integer(words[position + 2])
                y = self.integer(words[position + 3])
                orient = words[position + 5]
                if orient not in ORIENTS:
                    self.fail(f"component {name}: orientation '{orient}' is not read")
                placement = (word, x, y, orient)
        if name in self.macros:
            self.fail(f"component {name} is given twice")
        self.macros[name] = (words[2],) + placement

    # Special nets: each wire, rectangle and via is one shape.
    def special_net(self, statement):
        words = statement.split()
        net = unescape(words[1])
        self.nets.add(net)
        position = 2
        while position < len(words) and words[position] == "(":
            try:
                position = words.index(")", position) + 1
            except ValueError:
                self.fail(f"net {net}: a connection is not closed")
        while position < len(words):
            word = words[position]
            if word == ";":
                return
            if word != "+":
                self.fail(f"net {net}: '{word}' where '+' was expected")
            keyword = words[position + 1]
            position += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    position += 1
                if words[position] != "+":
                    position = self.wiring(net, words, position)
            elif keyword == "RECT":
                layer, position = self.masked_layer(words, position)
                corners = self.point_list(words, position, net)
                position = corners.pop()
                if len(corners) != 2:
                    self.fail(f"net {net}: RECT needs two points")
                (x1, y1, _), (x2, y2, _) = corners
                self.add(net, layer, "rect", f"( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )",
                         min(x1, x2))
            elif keyword == "POLYGON":
                layer, position = self.masked_layer(words, position)
                corners = self.point_list(words, position, net)
                position = corners.pop()
                text = " ".join(f"( {x} {y} )" for x, y, _ in corners)
                self.add(net, layer, "polygon", text, corners[0][0])
            elif keyword == "VIA":
                name = words[position]
                position += 1
                orient = "N"
                if words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                spots = self.point_list(words, position, net)
                position = spots.pop()
                for x, y, _ in spots:
                    self.add_via(net, name, x, y, orient)
            elif keyword in ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
                position += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while words[position] not in ("+", ";"):
                    position += 1
            else:
                self.fail(f"net {net}: '+ {keyword}' is not read")
        self.fail(f"net {net}: no closing ';'")

    def masked_layer(self, words, position):
        layer = words[position]
        position += 1
        if words[position:position + 2] == ["+", "MASK"]:
            position += 3
        return layer, position

    def point_list(self, words, position, net):
        points = []
        while words[position] == "(":
            if words[position + 3] != ")":
                self.fail(f"net {net}: a point is not read")
            points.append((self.integer(words[position + 1]), self.integer(words[position + 2]), None))
            position += 4
        if not points:
            self.fail(f"net {net}: a point list is missing")
        points.append(position)
        return points

    def wiring(self, net, words, position):
        while True:
            layer = words[position]
            self.integer(words[position + 1])
            width = words[position + 1]
            position += 2
            while words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            path = []
            x = y = None
            while True:
                word = words[position]
                if word == "(":
                    closing = words.index(")", position)
                    values = words[position + 1:closing]
                    if len(values) not in (2, 3):
                        self.fail(f"net {net}: a routing point is not read")
                    x = x if values[0] == "*" and x is not None else self.integer(values[0])
                    y = y if values[1] == "*" and y is not None else self.integer(values[1])
                    extension = self.integer(values[2]) if len(values) == 3 else None
                    path.append((x, y, extension))
                    position = closing + 1
                elif word == "MASK":
                    position += 2
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    if x is None:
                        self.fail(f"net {net}: via {word} ahead of any point")
                    position += 1
                    orient = "N"
                    if words[position] in ORIENTS:
                        orient = words[position]
                        position += 1
                    spots = [(x, y)]
                    if words[position] == "DO":
                        if words[position + 2] != "BY" or words[position + 4] != "STEP":
                            self.fail(f"net {net}: via array {word} is not read")
                        columns, rows, step_x, step_y = (self.integer(words[position + offset])
                                                         for offset in (1, 3, 5, 6))
                        spots = [(x + column * step_x, y + row * step_y)
                                 for column in range(columns) for row in range(rows)]
                        position += 7
                    for spot_x, spot_y in spots:
                        self.add_via(net, word, spot_x, spot_y, orient)

                    # The path goes on from the via on its other metal.
                    self.add_wire(net, layer, width, path)
                    path = [(x, y, None)]
                    bottom, _, top = self.via_layers(word)
                    layer = top if layer == bottom else bottom
            self.add_wire(net, layer, width, path)
            if words[position] != "NEW":
                return position
            position += 1

    def via_layers(self, name):
        if name not in self.vias:
            self.fail(f"via {name} is not in the VIAS section")
        return self.vias[name]

    def add_wire(self, net, layer, width, path):
        if len(path) < 2:
            return
        text = " ".join(f"( {x} {y} )" if extension is None else f"( {x} {y} {extension} )"
                        for x, y, extension in path)
        self.add(net, layer, "wire", f"{width} {text}", path[0][0])

    def add_via(self, net, name, x, y, orient):
        cut = self.via_layers(name)[1]
        self.add(net, cut, "via", f"{name} ( {x} {y} ) {orient}", x, group=f"via {name}")

    def add(self, net, layer, kind, text, x, group=None):
        self.shapes.append((net, layer, group or (f"{kind} {text.split()[0]}" if kind == "wire" else kind), x,
                            f"{kind} {net} {layer} {text}"))


def natural(text):
    return tuple((0, int(word), "") if word.lstrip("-").isdigit() else (1, 0, word) for word in text.split())


def digest(lines, length=64):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()[:length]


def def_records(reader):
    records = [f"units {reader.units}", "diearea " + " ".join(str(value) for value in reader.die)]
    for name in sorted(reader.macros):
        master, _, x, y, orient = reader.macros[name]
        records.append(f"macro {name} {master} {x} {y} {orient}")

    used = sorted({shape[2].split()[1] for shape in reader.shapes if shape[2].startswith("via ")})
    for name in used:
        records.append(f"viadef {name} {reader.via_text[name]}")

    by_layer = defaultdict(list)
    for net, layer, group, x, text in reader.shapes:
        by_layer[net, layer].append((group, x, text))
    for (net, layer), shapes in sorted(by_layer.items()):
        texts = [text for _, _, text in shapes]
        if layer in LISTED_LAYERS:
            records.extend(text for group, _, text in sorted(shapes, key=lambda item: natural(item[2]))
                           if group.startswith("wire"))
            rest = [(group, x, text) for group, x, text in shapes if not group.startswith("wire")]
        else:
            rest = shapes
        columns = defaultdict(list)
        for group, x, text in rest:
            columns[group, x].append(text)
        for (group, x), column in sorted(columns.items()):
            records.append(f"group {net} {layer} {group} x {x} count {len(column)} sha256 {digest(column, 16)}")
        records.append(f"total {net} {layer} count {len(texts)} sha256 {digest(texts)}")
    return records


def read_def(path, masters):
    reader = DefReader(path, masters)
    reader.read()
    if not reader.macros:
        raise InputError(f"{path}: no component of master {' '.join(sorted(masters))}")
    return def_records(reader)


RECORD_KINDS = {"units", "diearea", "macro", "viadef", "wire", "rect", "polygon", "group", "total"}


def read_reference(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    records = []
    end = None
    with open(path) as reference:
        for number, line in enumerate(reference, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if end is not None:
                raise InputError(f"{path}:{number}: text after the end line")
            kind = line.split()[0]
            if kind == "end":
                try:
                    end = int(line.split()[1])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: the end line is not read")
                continue
            if kind not in RECORD_KINDS:
                raise InputError(f"{path}:{number}: '{kind}' is not a record of a reference")
            records.append(line)
    if end is None:
        raise InputError(f"{path}: no end line, the file is cut short")
    if end != len(records):
        raise InputError(f"{path}: the end line counts {end} records, the file holds {len(records)}")
    kinds = Counter(record.split()[0] for record in records)
    for kind in ("units", "diearea", "macro", "total"):
        if not kinds[kind]:
            raise InputError(f"{path}: no {kind} record")
    totals = {tuple(record.split()[1:3]) for record in records if record.startswith("total ")}
    missing = [f"{net} {layer}" for net in SUPPLY_NETS for layer in CHIP_LAYERS if (net, layer) not in totals]
    if missing:
        raise InputError(f"{path}: no shapes of {', '.join(missing)}")
    return records


def record_item(record):
    words = record.split()
    kind = words[0]
    if kind in ("units", "diearea"):
        return (kind,)
    if kind == "macro":
        return ("macro", words[1])
    if kind == "viadef":
        return ("vias",)
    return ("grid", words[1], words[2])


def layer_rank(layer):
    if layer in CHIP_LAYERS:
        return (0, CHIP_LAYERS.index(layer))
    if layer in LOWER_LAYERS:
        return (1, LOWER_LAYERS.index(layer))
    return (2, layer)


def item_rank(item):
    order = {"units": 0, "diearea": 1, "macro": 2, "vias": 3, "grid": 4}
    if item[0] == "grid":
        return (4, layer_rank(item[2]), item[1])
    return (order[item[0]],) + item[1:]


def grid_summary(records):
    total = next((record.split() for record in records if record.startswith("total ")), None)
    wires = sum(1 for record in records if not record.startswith(("group ", "total ")))
    columns = sum(1 for record in records if record.startswith("group "))
    text = f"{total[4]} shapes, sha256 {total[6][:16]}" if total else "no shapes"
    if wires:
        text += f", {wires} listed"
    if columns:
        text += f", {columns} columns"
    return text


def check_def(reference_path, layout_path, report):
    reference = read_reference(reference_path)
    masters = {record.split()[2] for record in reference if record.startswith("macro ")}
    layout = read_def(layout_path, masters)

    items = defaultdict(lambda: (Counter(), Counter()))
    for record in reference:
        items[record_item(record)][0][record] += 1
    for record in layout:
        items[record_item(record)][1][record] += 1

    ref_macros = sum(1 for record in reference if record.startswith("macro "))
    new_macros = sum(1 for record in layout if record.startswith("macro "))
    counted = False
    for item in sorted(items, key=item_rank):
        if item[0] == "macro" and not counted:
            report(ref_macros == new_macros, "macros",
                   f"{ref_macros} in reference, {new_macros} in layout, of {' '.join(sorted(masters))}")
            counted = True
        ref_lines, new_lines = items[item]
        name = " ".join(item)
        if item[0] == "grid":
            name += "" if item[2] in CHIP_LAYERS else " (lower)"
        if ref_lines == new_lines:
            if item[0] == "grid":
                report(True, name, grid_summary(ref_lines))
            elif item[0] == "macro":
                words = next(iter(ref_lines)).split()
                report(True, name, f"{words[2]} at {words[3]} {words[4]} {words[5]}")
            elif item[0] == "vias":
                report(True, name, f"{sum(ref_lines.values())} definitions alike")
            else:
                report(True, name, " ".join(next(iter(ref_lines)).split()[1:]))
            continue
        if not ref_lines:
            report(False, name, "only in layout: " + "; ".join(sorted(new_lines)[:SHOWN]))
            continue
        if not new_lines:
            report(False, name, "not in layout")
            continue
        shown_ref = Counter({line: count for line, count in ref_lines.items() if not line.startswith("total ")})
        shown_new = Counter({line: count for line, count in new_lines.items() if not line.startswith("total ")})
        text = differences(shown_ref, shown_new, str) or differences(ref_lines, new_lines, str)
        report(False, name, text)


# ----------------------------------------------------------------------------
# Reference file
# ----------------------------------------------------------------------------

def write_reference(out, def_path, masters):
    records = read_def(def_path, masters)
    with open(def_path, "rb") as layout:
        file_digest = hashlib.file_digest(layout, "sha256").hexdigest()
    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    header = [f"# Generated by scripts/check_dropin.py from {def_path} with: {command}",
              f"# {def_path}: {os.path.getsize(def_path)} bytes, sha256 {file_digest}"]
    with open(out + ".new", "w") as reference:
        reference.write("\n".join(header + records + [f"end {len(records)}"]) + "\n")
    os.replace(out + ".new", out)
    kinds = Counter(record.split()[0] for record in records)
    print(f"wrote {out}: " + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def __call__(self, passed, name, text):
        self.misses += not passed
        print(f"{'pass' if passed else 'MISS'} {name}: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Drop-in check of a layout's abstract and DEF.")
    parser.add_argument("--ref-lef")
    parser.add_argument("--lef")
    parser.add_argument("--ref-placement")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--write-reference")
    parser.add_argument("--macro-master", action="append")
    args = parser.parse_args()

    try:
        if args.write_reference:
            if not args.def_file or args.ref_placement or args.ref_lef or args.lef:
                raise InputError("--write-reference takes --def alone")
            write_reference(args.write_reference, args.def_file, set(args.macro_master or [MACRO_MASTER]))
            return 0
        if bool(args.ref_lef) != bool(args.lef) or bool(args.ref_placement) != bool(args.def_file):
            raise InputError("--ref-lef goes with --lef, and --ref-placement with --def")
        if not args.lef and not args.def_file:
            raise InputError("nothing to check")
        report = Report()
        if args.lef:
            check_lef(args.ref_lef, args.lef, report)
        if args.def_file:
            check_def(args.ref_placement, args.def_file, report)
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        print("DROPIN FAIL")
        return 2

    # A crash must not exit 1, which stands for a MISS.
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("DROPIN FAIL")
        return 2
    print("DROPIN FAIL" if report.misses else "DROPIN PASS")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
