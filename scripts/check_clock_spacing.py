#!/usr/bin/env python3
# Clock wire spacing check

import argparse
import math
import sys
import time

import numpy as np

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE, VIA, PATCH, SPECIAL, IO_PIN, MACRO_PIN, OBSTRUCTION, FILL = range(8)
KIND_NAMES = ["wire", "via", "patch", "special", "io_pin", "macro_pin", "obstruction", "fill"]
OBSTRUCTION_OWNER = -1
FILL_OWNER = -2
UNCONNECTED_OWNER = -3
START = time.time()


class InputError(Exception):
    pass


def progress(message):
    print(f"clock spacing: [{time.time() - START:6.1f} s] {message}", flush=True)


def transform(orientation, width, height, rect):
    """Place a rectangle of a master of the given size, the placement point being the lower left corner."""
    x1, y1, x2, y2 = rect
    if orientation == "N":
        points = ((x1, y1), (x2, y2))
    elif orientation == "S":
        points = ((width - x1, height - y1), (width - x2, height - y2))
    elif orientation == "W":
        points = ((height - y1, x1), (height - y2, x2))
    elif orientation == "E":
        points = ((y1, width - x1), (y2, width - x2))
    elif orientation == "FN":
        points = ((width - x1, y1), (width - x2, y2))
    elif orientation == "FS":
        points = ((x1, height - y1), (x2, height - y2))
    elif orientation == "FW":
        points = ((height - y1, width - x1), (height - y2, width - x2))
    elif orientation == "FE":
        points = ((y1, x1), (y2, x2))
    else:
        raise InputError(f"unknown orientation {orientation}")
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def rotate_about_origin(orientation, rect):
    """Orient a rectangle about its own origin, as a via or a pin shape is."""
    x1, y1, x2, y2 = rect
    mapping = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orientation not in mapping:
        raise InputError(f"unknown orientation {orientation}")
    ax, ay = mapping[orientation](x1, y1)
    bx, by = mapping[orientation](x2, y2)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# LEF reading

def lef_tokens(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            position = 0
            while position < len(line):
                character = line[position]
                if character.isspace():
                    position += 1
                elif character == "#":
                    break
                elif character == '"':
                    end = line.find('"', position + 1)
                    # Quoted LEF58 properties run over several lines.
                    while end < 0:
                        extra = handle.readline()
                        if not extra:
                            raise InputError(f"{path}:{number}: unterminated string")
                        line = line + extra
                        end = line.find('"', position + 1)
                    tokens.append((line[position:end + 1], number))
                    position = end + 1
                else:
                    end = position
                    while end < len(line) and not line[end].isspace():
                        end += 1
                    tokens.append((line[position:end], number))
                    position = end
    return tokens


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0

        def fail(message, at):
            line = tokens[min(at, len(tokens) - 1)][1] if tokens else 0
            raise InputError(f"{path}:{line}: {message}")

        def statement(at):
            end = at
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            if end >= len(tokens):
                fail("statement without ';'", at)
            return [token for token, _ in tokens[at:end]], end + 1

        def skip_block(at, name):
            while at < len(tokens) - 1:
                if tokens[at][0] == "END" and tokens[at + 1][0] == name:
                    return at + 2
                at += 1
            fail(f"no END {name}", at)

        while index < len(tokens):
            keyword = tokens[index][0]
            if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "LIBRARY":
                index += 2
            elif keyword == "LAYER":
                index = self.read_layer(tokens, index, statement, fail)
            elif keyword == "VIA":
                index = self.read_via(tokens, index, statement, fail)
            elif keyword == "MACRO":
                index = self.read_macro(tokens, index, statement, fail)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_block(index + 2, tokens[index + 1][0])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_block(index + 1, keyword)
            elif keyword == "BEGINEXT":
                while index < len(tokens) and tokens[index][0] != "ENDEXT":
                    index += 1
                index += 1
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                             "USEMINSPACING", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "NAMESCASESENSITIVE",
                             "MAXVIASTACK"):
                _, index = statement(index)
            else:
                fail(f"unknown LEF statement {keyword}", index)

    def read_layer(self, tokens, index, statement, fail):
        name = tokens[index + 1][0]
        index += 2
        layer = self.layers.setdefault(name, {"type": None, "width": None, "spacing": None, "table": None})
        while True:
            if index >= len(tokens):
                fail(f"no END {name}", index)
            if tokens[index][0] == "END" and tokens[index + 1][0] == name:
                return index + 2
            words, index = statement(index)
            keyword = words[0]
            if keyword == "TYPE":
                layer["type"] = words[1]
            elif keyword == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif keyword == "SPACING" and len(words) == 2:
                layer["spacing"] = float(words[1])
            elif keyword == "SPACINGTABLE":
                if words[1] != "PARALLELRUNLENGTH":
                    layer["unsupported_table"] = " ".join(words[:2])
                    continue
                position = 2
                lengths = []
                while words[position] != "WIDTH":
                    lengths.append(float(words[position]))
                    position += 1
                rows = []
                while position < len(words):
                    if words[position] != "WIDTH":
                        fail(f"layer {name}: unreadable SPACINGTABLE", index)
                    width = float(words[position + 1])
                    values = [float(value) for value in words[position + 2:position + 2 + len(lengths)]]
                    if len(values) != len(lengths):
                        fail(f"layer {name}: short SPACINGTABLE row", index)
                    rows.append((width, values))
                    position += 2 + len(lengths)
                layer["table"] = (lengths, rows)

    def read_via(self, tokens, index, statement, fail):
        name = tokens[index + 1][0]
        index += 2
        if index < len(tokens) and tokens[index][0] in ("DEFAULT", "GENERATED", "Default"):
            index += 1
        shapes = {}
        current = None
        while True:
            if index >= len(tokens):
                fail(f"no END {name}", index)
            if tokens[index][0] == "END" and tokens[index + 1][0] == name:
                break
            words, index = statement(index)
            if words[0] == "LAYER":
                current = words[1]
            elif words[0] == "RECT":
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                shapes.setdefault(current, []).append(tuple(values))
            elif words[0] == "POLYGON":
                shapes.setdefault(current, []).append("polygon")
            elif words[0] == "VIARULE":
                fail(f"via {name}: a LEF via made by a rule is not supported", index)
        self.vias[name] = {"microns": shapes}
        return index + 2

    def read_macro(self, tokens, index, statement, fail):
        name = tokens[index + 1][0]
        index += 2
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}

        def geometry(at, closer, sink):
            current = None
            while True:
                if at >= len(tokens):
                    fail(f"macro {name}: no END", at)
                if tokens[at][0] == "END" and (closer is None or tokens[at + 1][0] == closer):
                    return at + (1 if closer is None else 2)
                words, at = statement(at)
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT":
                    if "ITERATE" in words:
                        fail(f"macro {name}: RECT ITERATE is not supported", at)
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    if len(values) != 4:
                        fail(f"macro {name}: unreadable RECT", at)
                    sink.append((current, tuple(float(value) for value in values)))
                elif words[0] == "POLYGON":
                    sink.append((current, "polygon"))
                elif words[0] == "VIA":
                    sink.append((None, ("via", words[-1])))

        while True:
            if index >= len(tokens):
                fail(f"macro {name}: no END", index)
            keyword = tokens[index][0]
            if keyword == "END" and tokens[index + 1][0] == name:
                index += 2
                break
            if keyword == "PIN":
                pin = tokens[index + 1][0]
                index += 2
                shapes = []
                while not (tokens[index][0] == "END" and tokens[index + 1][0] == pin):
                    if tokens[index][0] == "PORT":
                        index = geometry(index + 1, None, shapes)
                    else:
                        _, index = statement(index)
                index += 2
                macro["pins"][pin] = shapes
            elif keyword == "OBS":
                index = geometry(index + 1, None, macro["obstructions"])
            else:
                words, index = statement(index)
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
        self.macros[name] = macro
        return index


# Spacing rules

def layer_rule(lef, name, dbu):
    """Return the widths and spacings of the layer's table, or its one spacing, in database units."""
    layer = lef.layers.get(name)
    if layer is None or layer["type"] != "ROUTING":
        raise InputError(f"layer {name} is not a routing layer of the technology LEF")
    if "unsupported_table" in layer:
        raise InputError(f"layer {name}: spacing table {layer['unsupported_table']} is not supported")
    if layer["width"] is None:
        raise InputError(f"layer {name} has no WIDTH in the technology LEF")
    floor = (layer["spacing"] or 0.0) * dbu
    if layer["table"]:
        lengths, rows = layer["table"]
        return {"lengths": [value * dbu for value in lengths],
                "rows": [(width * dbu, [value * dbu for value in values]) for width, values in rows],
                "width": layer["width"] * dbu, "floor": floor}
    if not floor:
        raise InputError(f"layer {name} has no minimum spacing in the technology LEF")
    return {"lengths": [0.0], "rows": [(0.0, [floor])], "width": layer["width"] * dbu, "floor": floor}


def lef_spacing(rule, width, run_length):
    """Return the LEF's spacing for a wire of this width beside a neighbour over this run length."""
    row = rule["rows"][0][1]
    for row_width, values in rule["rows"]:
        if width >= row_width:
            row = values
    column = 0
    for position, length in enumerate(rule["lengths"]):
        if position == 0 or run_length > length:
            column = position
    return max(row[column], rule["floor"])


# DEF reading

def def_statements(handle, counter):
    """Yield the statements of a section, each a token list without its ';', until END."""
    buffer = []
    for line in handle:
        counter[0] += 1
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        if not buffer and tokens[0] == "END":
            yield tokens
            return
        if tokens[-1] == ";" and ";" not in tokens[:-1]:
            buffer.extend(tokens[:-1])
            yield buffer
            buffer = []
            continue
        for token in tokens:
            if token == ";":
                yield buffer
                buffer = []
            else:
                buffer.append(token)
    raise InputError("the file ends inside a section")


class Layout:
    def __init__(self, lef, checked, select, extra_nets):
        self.lef = lef
        self.checked = checked
        self.select = select
        self.extra_nets = set(extra_nets)
        self.dbu = None
        self.design = None
        self.vias = {}
        self.rules = {}
        self.net_names = []
        self.net_index = {}
        self.net_rule = []
        self.net_use = []
        self.clock = []
        self.regular_nets = 0
        self.global_pin_owner = {}
        self.pending_pins = []
        self.shapes = {layer: [] for layer in checked}
        self.clock_shapes = {layer: [] for layer in checked}
        self.instances = {}
        self.instance_pin_owner = {}
        self.blockages = {layer: 0 for layer in checked}
        self.line = [0]
        self.macro_counts = {}

    def fail(self, message):
        raise InputError(f"line {self.line[0]}: {message}")

    def point(self, token, previous):
        return previous if token == "*" else int(token)

    def via_shapes(self, name):
        """Return the via's metal rectangles on the checked layers, and its two routing layers."""
        if name in self.vias:
            return self.vias[name]
        via = self.lef.vias.get(name)
        if via is None:
            self.fail(f"via {name} is defined neither in the DEF nor in the LEF")
        shapes = []
        layers = []
        for layer, rects in via["microns"].items():
            if self.lef.layers.get(layer, {}).get("type") == "ROUTING":
                layers.append(layer)
            if layer in self.checked:
                for rect in rects:
                    if rect == "polygon":
                        self.fail(f"via {name} has a polygon on {layer}")
                    shapes.append((layer, tuple(value * self.dbu for value in rect)))
        self.vias[name] = (shapes, layers)
        return self.vias[name]

    def read(self, path):
        with open(path) as handle:
            for line in handle:
                self.line[0] += 1
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                keyword = tokens[0]
                if keyword == "END" and tokens[1:2] == ["DESIGN"]:
                    return
                if keyword == "UNITS":
                    self.dbu = float(tokens[3])
                elif keyword == "DESIGN":
                    self.design = tokens[1]
                elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DIEAREA", "ROW", "TRACKS",
                                 "GCELLGRID", "TECHNOLOGY", "COMPONENTMASKSHIFT"):
                    if tokens[-1] != ";":
                        self.fail(f"{keyword} statement over several lines")
                elif keyword == "HISTORY":
                    while tokens[-1] != ";":
                        line = handle.readline()
                        self.line[0] += 1
                        if not line:
                            self.fail("HISTORY without ';'")
                        tokens = line.split() or [""]
                elif keyword in ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS",
                                 "PINPROPERTIES"):
                    for statement in def_statements(handle, self.line):
                        if statement[0] == "END":
                            break
                elif keyword == "BEGINEXT":
                    while "ENDEXT" not in line:
                        line = handle.readline()
                        self.line[0] += 1
                        if not line:
                            self.fail("BEGINEXT without ENDEXT")
                elif keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                                 "NETS", "FILLS"):
                    if self.dbu is None:
                        self.fail("a section comes before UNITS")
                    reader = getattr(self, "read_" + keyword.lower())
                    count = 0
                    for statement in def_statements(handle, self.line):
                        if statement[0] == "END":
                            if statement[1:2] != [keyword]:
                                self.fail(f"{keyword} closed by END {' '.join(statement[1:])}")
                            break
                        if statement[0] != "-":
                            self.fail(f"unexpected {statement[0]} in {keyword}")
                        reader(statement)
                        count += 1
                    if count != int(tokens[1]):
                        self.fail(f"{keyword} announces {tokens[1]} statements and holds {count}")
                    progress(f"{self.design}: read {count} {keyword.lower()}")
                else:
                    self.fail(f"unknown DEF statement {keyword}")
        raise InputError(f"{path} has no END DESIGN")

    # Vias and rules

    def read_vias(self, words):
        name = words[1]
        fields = {}
        rects = []
        position = 2
        while position < len(words):
            if words[position] != "+":
                self.fail(f"via {name}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("RECT", "POLYGON"):
                layer = words[position]
                position += 1
                if words[position] == "+" and words[position + 1] == "MASK":
                    position += 3
                values = []
                while position < len(words) and words[position] != "+":
                    if words[position] not in ("(", ")"):
                        values.append(float(words[position]))
                    position += 1
                if keyword == "POLYGON":
                    if layer in self.checked:
                        self.fail(f"via {name}: polygon on {layer}")
                    rects.append((layer, None))
                else:
                    rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3]))))
            else:
                values = []
                while position < len(words) and words[position] != "+":
                    values.append(words[position])
                    position += 1
                fields[keyword] = values
        if "VIARULE" in fields:
            cut_x, cut_y = (float(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (float(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [float(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                     "OFFSET", "PATTERN"}
            if unknown:
                self.fail(f"via {name}: unsupported {' '.join(sorted(unknown))}")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                rects.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                      centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
        elif fields:
            self.fail(f"via {name}: unsupported {' '.join(sorted(fields))}")
        shapes = []
        layers = []
        for layer, rect in rects:
            if self.lef.layers.get(layer, {}).get("type") == "ROUTING" and layer not in layers:
                layers.append(layer)
            if layer in self.checked:
                shapes.append((layer, rect))
        self.vias[name] = (shapes, layers)

    def read_nondefaultrules(self, words):
        name = words[1]
        rule = {}
        position = 2
        while position < len(words):
            if words[position] != "+":
                self.fail(f"rule {name}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            values = []
            while position < len(words) and words[position] != "+":
                values.append(words[position])
                position += 1
            if keyword == "LAYER":
                entry = {"width": None, "spacing": None, "extension": None}
                keys = {"WIDTH": "width", "SPACING": "spacing", "WIREEXT": "extension", "DIAGWIDTH": None}
                for key, value in zip(values[1::2], values[2::2]):
                    if key not in keys:
                        self.fail(f"rule {name}: unsupported {key}")
                    if keys[key]:
                        entry[keys[key]] = int(value)
                rule[values[0]] = entry
            elif keyword not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                self.fail(f"rule {name}: unsupported {keyword}")
        self.rules[name] = rule

    # Placed shapes

    def add(self, layer, rect, owner, kind):
        if rect[0] > rect[2] or rect[1] > rect[3]:
            self.fail(f"inverted rectangle on {layer}")
        self.shapes[layer].append((rect[0], rect[1], rect[2], rect[3], owner, kind))

    def read_components(self, words):
        master_name = words[2]
        master = self.lef.macros.get(master_name)
        if master is None:
            self.fail(f"component {words[1]}: master {master_name} is in no LEF given")
        if "checked" not in master:
            master["checked"] = self.master_shapes(master_name, master)
        if not master["checked"]:
            return
        self.macro_counts[master_name] = self.macro_counts.get(master_name, 0) + 1
        position = 3
        placement = None
        while position < len(words):
            if words[position] != "+":
                self.fail(f"component {words[1]}: unexpected {words[position]}")
            keyword = words[position + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                placement = (int(words[position + 3]), int(words[position + 4]), words[position + 6])
                position += 7
            elif keyword in ("UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "GENERATE",
                             "PROPERTY", "MASKSHIFT", "FOREIGN"):
                position += 2
                while position < len(words) and words[position] != "+":
                    position += 1
            else:
                self.fail(f"component {words[1]}: unsupported {keyword}")
        if placement is None:
            self.fail(f"component {words[1]} holds shapes on checked layers and is not placed")
        self.instances[words[1]] = (master_name, placement)

    def master_shapes(self, name, master):
        """Return the master's pin and obstruction shapes on the checked layers, in database units."""
        shapes = []
        origin_x, origin_y = master["origin"]
        for pin, items in list(master["pins"].items()) + [(None, master["obstructions"])]:
            for layer, rect in items:
                if rect[0] == "via":
                    if self.via_shapes(rect[1])[0]:
                        self.fail(f"macro {name}: a via with metal on {' '.join(self.checked)} is not supported")
                    continue
                if layer not in self.checked:
                    continue
                if rect == "polygon":
                    self.fail(f"macro {name}: a polygon on {layer} is not supported")
                shapes.append((pin, layer, tuple((value + shift) * self.dbu for value, shift in
                                                 zip(rect, (origin_x, origin_y, origin_x, origin_y)))))
        if shapes and master["size"] is None:
            self.fail(f"macro {name} has no SIZE")
        return shapes

    def place_instances(self):
        for instance, (master_name, (x, y, orientation)) in self.instances.items():
            master = self.lef.macros[master_name]
            width, height = (value * self.dbu for value in master["size"])
            for pin, layer, rect in master["checked"]:
                placed = transform(orientation, width, height, rect)
                placed = (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y)
                if pin is None:
                    self.add(layer, placed, OBSTRUCTION_OWNER, OBSTRUCTION)
                else:
                    owner = self.instance_pin_owner.get((instance, pin))
                    if owner is None:
                        owner = self.global_pin_owner.get(pin, UNCONNECTED_OWNER)
                    self.add(layer, placed, owner, MACRO_PIN)

    def read_pins(self, words):
        name = words[1]
        net = None
        ports = [[[], None]]
        position = 2
        while position < len(words):
            if words[position] != "+":
                self.fail(f"pin {name}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            if keyword == "NET":
                net = words[position]
                position += 1
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword == "LAYER":
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                values = [int(word) for word in words[position:position + 8] if word not in ("(", ")")]
                position += 8
                ports[-1][0].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3]))))
            elif keyword == "POLYGON":
                layer = words[position]
                if layer in self.checked:
                    self.fail(f"pin {name}: polygon on {layer}")
                while position < len(words) and words[position] != "+":
                    position += 1
            elif keyword == "VIA":
                via = words[position]
                position += 1
                if words[position] in ORIENTATIONS:
                    position += 1
                values = [int(word) for word in words[position:position + 4] if word not in ("(", ")")]
                position += 4
                for layer, rect in self.via_shapes(via)[0]:
                    ports[-1][0].append((layer, (rect[0] + values[0], rect[1] + values[1],
                                                 rect[2] + values[0], rect[3] + values[1])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
                position += 5
            else:
                while position < len(words) and words[position] != "+":
                    position += 1
        for shapes, placement in ports:
            for layer, rect in shapes:
                if layer not in self.checked:
                    continue
                if placement is None:
                    self.fail(f"pin {name} has a shape on {layer} and no placement")
                x, y, orientation = placement
                placed = rotate_about_origin(orientation, rect)
                self.pending_pins.append((net, layer, (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y)))

    def read_blockages(self, words):
        if words[1] == "LAYER" and words[2] in self.checked:
            self.blockages[words[2]] += 1

    def read_fills(self, words):
        if words[1] == "VIA":
            via = words[2]
            position = 3
            while position < len(words) and words[position] != "(":
                position += 1
            numbers = [int(word) for word in words[position:] if word not in ("(", ")")]
            for x, y in zip(numbers[0::2], numbers[1::2]):
                for layer, rect in self.via_shapes(via)[0]:
                    self.add(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), FILL_OWNER, FILL)
            return
        if words[1] != "LAYER":
            self.fail(f"unsupported fill {words[1]}")
        layer = words[2]
        if layer not in self.checked:
            return
        position = 3
        while position < len(words):
            if words[position] == "RECT":
                values = [int(word) for word in words[position + 1:position + 7] if word not in ("(", ")")]
                self.add(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3])), FILL_OWNER, FILL)
                position += 7
            elif words[position] == "POLYGON":
                self.fail(f"fill polygon on {layer}")
            else:
                position += 1

    # Nets

    def new_net(self, name):
        """Return the net's index; a net with both special and regular wiring is one net."""
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
            self.net_use.append(None)
            self.net_rule.append(None)
            self.clock.append(False)
        return self.net_index[name]

    def connections(self, words, start, owner):
        """Record the net of each macro pin on the checked layers; return the position after the list."""
        position = start
        while position < len(words) and words[position] != "+":
            if words[position] != "(":
                self.fail(f"net {self.net_names[owner]}: unexpected {words[position]}")
            instance, pin = words[position + 1], words[position + 2]
            if instance == "*":
                self.global_pin_owner[pin] = owner
            elif instance in self.instances:
                self.instance_pin_owner[(instance, pin)] = owner
            position += 3
            while words[position] != ")":
                position += 1
            position += 1
        return position

    def read_specialnets(self, words):
        name = words[1]
        owner = self.new_net(name)
        position = self.connections(words, 2, owner)
        while position < len(words):
            if words[position] != "+":
                self.fail(f"special net {name}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    position += 1
                end = position
                while end < len(words) and not (words[end] == "+" and words[end + 1] not in ("SHAPE", "MASK",
                                                                                            "STYLE")):
                    end += 1
                self.special_wiring(words, position, end, owner, name)
                position = end
            elif keyword == "RECT":
                layer = words[position]
                position += 1
                if words[position] == "+":
                    position += 3
                values = [int(word) for word in words[position:position + 8] if word not in ("(", ")")]
                position += 8
                if layer in self.checked:
                    self.add(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])), owner, SPECIAL)
            elif keyword == "POLYGON":
                if words[position] in self.checked:
                    self.fail(f"special net {name}: polygon on {words[position]}")
                while position < len(words) and words[position] != "+":
                    position += 1
            elif keyword == "VIA":
                via = words[position]
                position += 1
                if words[position] in ORIENTATIONS:
                    orientation = words[position]
                    position += 1
                else:
                    orientation = "N"
                while position < len(words) and words[position] == "(":
                    x, y = int(words[position + 1]), int(words[position + 2])
                    position += 4
                    for layer, rect in self.via_shapes(via)[0]:
                        rect = rotate_about_origin(orientation, rect)
                        self.add(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), owner, SPECIAL)
            elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                             "PROPERTY"):
                if keyword == "USE" and words[position] == "CLOCK":
                    self.fail(f"special net {name}: special wiring of a clock net is not supported")
                while position < len(words) and words[position] != "+":
                    position += 1
            else:
                self.fail(f"special net {name}: unsupported {keyword}")

    def special_wiring(self, words, start, end, owner, name):
        position = start
        while position < end:
            if words[position] == "NEW":
                position += 1
            layer = words[position]
            width = int(words[position + 1])
            position += 2
            previous = None
            x = y = None
            while position < end and words[position] != "NEW":
                word = words[position]
                if word == "+":
                    if words[position + 1] == "STYLE":
                        self.fail(f"special net {name}: STYLE wiring is not supported")
                    position += 3
                elif word == "(":
                    x = self.point(words[position + 1], x)
                    y = self.point(words[position + 2], y)
                    # Special wires end flush with their points, as the router writes and reads them.
                    if words[position + 3] == ")":
                        extension = 0
                        position += 4
                    else:
                        extension = int(words[position + 3])
                        position += 5
                    if previous is not None and layer in self.checked:
                        self.segment(layer, previous, (x, y, extension), width, owner, SPECIAL)
                    previous = (x, y, extension)
                elif word == "MASK":
                    position += 2
                else:
                    via = word
                    position += 1
                    orientation = "N"
                    if position < end and words[position] in ORIENTATIONS:
                        orientation = words[position]
                        position += 1
                    places = [(x, y)]
                    if position < end and words[position] == "DO":
                        count_x, count_y = int(words[position + 1]), int(words[position + 3])
                        step_x, step_y = int(words[position + 5]), int(words[position + 6])
                        places = [(x + i * step_x, y + j * step_y) for i in range(count_x) for j in range(count_y)]
                        position += 7
                    shapes, layers = self.via_shapes(via)
                    for place_x, place_y in places:
                        for via_layer, rect in shapes:
                            rect = rotate_about_origin(orientation, rect)
                            self.add(via_layer, (rect[0] + place_x, rect[1] + place_y, rect[2] + place_x,
                                                 rect[3] + place_y), owner, SPECIAL)
                    if layer in layers and len(layers) == 2:
                        layer = layers[1] if layers[0] == layer else layers[0]
                    previous = (x, y, 0)

    def segment(self, layer, start, stop, width, owner, kind, clock=None):
        x1, y1, extension1 = start
        x2, y2, extension2 = stop
        half = width / 2
        if x1 == x2:
            low, high = (y1, extension1), (y2, extension2)
            if y1 > y2:
                low, high = high, low
            rect = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
            direction = "v" if y1 != y2 else "b"
        elif y1 == y2:
            low, high = (x1, extension1), (x2, extension2)
            if x1 > x2:
                low, high = high, low
            rect = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
            direction = "h"
        else:
            self.fail(f"diagonal wire on {layer} of net {self.net_names[owner]}")
        self.add(layer, rect, owner, kind)
        if clock is not None:
            self.clock_shapes[layer].append((len(self.shapes[layer]) - 1, direction, abs(x2 - x1) + abs(y2 - y1),
                                             width))

    def read_nets(self, words):
        name = words[1]
        owner = self.new_net(name)
        self.regular_nets += 1
        position = self.connections(words, 2, owner)
        wiring = []
        while position < len(words):
            if words[position] != "+":
                self.fail(f"net {name}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            end = position
            while end < len(words) and words[end] != "+":
                end += 1
            if keyword == "USE":
                self.net_use[owner] = words[position]
            elif keyword == "NONDEFAULTRULE":
                if words[position] not in self.rules:
                    self.fail(f"net {name}: rule {words[position]} is not defined")
                self.net_rule[owner] = words[position]
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring.append((position, end))
            elif keyword not in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY",
                                 "PROPERTY"):
                self.fail(f"net {name}: unsupported {keyword}")
            position = end
        use = self.net_use[owner]
        rule = self.net_rule[owner]
        is_clock = ((self.select in ("use", "both") and use == "CLOCK")
                    or (self.select in ("rule", "both") and rule is not None) or name in self.extra_nets)
        self.clock[owner] = is_clock
        for start, end in wiring:
            self.regular_wiring(words, start, end, owner, rule, is_clock)

    def wire_size(self, layer, rule, taper):
        if rule is not None and not taper:
            entry = self.rules[rule].get(layer)
            if entry and entry["width"]:
                extension = entry["extension"] if entry["extension"] is not None else entry["width"] / 2
                return entry["width"], extension
        width = self.lef.layers[layer]["width"] * self.dbu
        return width, width / 2

    def regular_wiring(self, words, start, end, owner, rule, is_clock):
        name = self.net_names[owner]
        position = start
        while position < end:
            if words[position] == "NEW":
                position += 1
            layer = words[position]
            position += 1
            taper = False
            element_rule = rule
            while position < end and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[position] == "TAPER":
                    taper = True
                    position += 1
                elif words[position] == "TAPERRULE":
                    element_rule = words[position + 1]
                    if element_rule not in self.rules:
                        self.fail(f"net {name}: taper rule {element_rule} is not defined")
                    position += 2
                else:
                    self.fail(f"net {name}: STYLE wiring is not supported")
            if layer not in self.lef.layers:
                self.fail(f"net {name}: unknown layer {layer}")
            width, default_extension = self.wire_size(layer, element_rule, taper) if layer in self.checked \
                else (None, None)
            previous = None
            x = y = None
            while position < end and words[position] != "NEW":
                word = words[position]
                if word == "(":
                    x = self.point(words[position + 1], x)
                    y = self.point(words[position + 2], y)
                    if words[position + 3] == ")":
                        extension = default_extension
                        position += 4
                    else:
                        extension = int(words[position + 3])
                        position += 5
                    if previous is not None and layer in self.checked:
                        self.segment(layer, previous, (x, y, extension), width, owner, WIRE,
                                     clock=True if is_clock else None)
                    previous = (x, y, extension)
                elif word == "MASK":
                    position += 2
                elif word == "VIRTUAL":
                    x = self.point(words[position + 2], x)
                    y = self.point(words[position + 3], y)
                    previous = (x, y, default_extension)
                    position += 5
                elif word == "RECT":
                    values = [int(value) for value in words[position + 2:position + 6]]
                    position += 7
                    if x is None:
                        self.fail(f"net {name}: RECT without a point")
                    if layer in self.checked:
                        self.add(layer, (x + values[0], y + values[1], x + values[2], y + values[3]), owner, PATCH)
                        if is_clock:
                            self.clock_shapes[layer].append((len(self.shapes[layer]) - 1, None, 0,
                                                             min(values[2] - values[0], values[3] - values[1])))
                else:
                    via = word
                    position += 1
                    orientation = "N"
                    if position < end and words[position] in ORIENTATIONS:
                        orientation = words[position]
                        position += 1
                    if x is None:
                        self.fail(f"net {name}: via {via} without a point")
                    shapes, layers = self.via_shapes(via)
                    for via_layer, rect in shapes:
                        rect = rotate_about_origin(orientation, rect)
                        self.add(via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), owner, VIA)
                        if is_clock:
                            self.clock_shapes[via_layer].append((len(self.shapes[via_layer]) - 1, None, 0,
                                                                 min(rect[2] - rect[0], rect[3] - rect[1])))
                    # A via carries the wire on to its other layer.
                    if layer in layers and len(layers) == 2:
                        layer = layers[1] if layers[0] == layer else layers[0]
                        width, default_extension = self.wire_size(layer, element_rule, taper) \
                            if layer in self.checked else (None, None)
                    previous = (x, y, default_extension)


# Measurement

def measure(layout, layer, factor, window, bin_size):
    """Measure each clock shape on a layer against every shape of another net that runs beside it."""
    table = np.array(layout.shapes[layer], dtype=np.float64).reshape(-1, 6)
    x1, y1, x2, y2 = table[:, 0], table[:, 1], table[:, 2], table[:, 3]
    owner = table[:, 4].astype(np.int64)
    kind = table[:, 5].astype(np.int64)
    rule = layer_rule(layout.lef, layer, layout.dbu)

    # Bin every shape by the tiles it touches
    tiles = {}
    low_x = np.floor(x1 / bin_size).astype(np.int64)
    high_x = np.floor(x2 / bin_size).astype(np.int64)
    low_y = np.floor(y1 / bin_size).astype(np.int64)
    high_y = np.floor(y2 / bin_size).astype(np.int64)
    for index in range(len(table)):
        for tile_x in range(low_x[index], high_x[index] + 1):
            for tile_y in range(low_y[index], high_y[index] + 1):
                tiles.setdefault((tile_x, tile_y), []).append(index)
    tiles = {key: np.array(value, dtype=np.int64) for key, value in tiles.items()}

    # Measure across the run of each clock shape
    # Only neighbours that overlap a shape along its run are measured, so line ends and corners are left to
    # the sign-off rules. A square shape is measured both ways.
    results = []
    for index, direction, length, width in layout.clock_shapes[layer]:
        cx1, cy1, cx2, cy2 = x1[index], y1[index], x2[index], y2[index]
        if direction is None:
            span_x, span_y = cx2 - cx1, cy2 - cy1
            direction = "v" if span_y > span_x else "h" if span_x > span_y else "b"
        keys = [(tile_x, tile_y)
                for tile_x in range(int(math.floor((cx1 - window) / bin_size)),
                                    int(math.floor((cx2 + window) / bin_size)) + 1)
                for tile_y in range(int(math.floor((cy1 - window) / bin_size)),
                                    int(math.floor((cy2 + window) / bin_size)) + 1)
                if (tile_x, tile_y) in tiles]
        candidates = np.unique(np.concatenate([tiles[key] for key in keys]))
        candidates = candidates[owner[candidates] != owner[index]]
        nearest = None
        under = []
        for along in ("v", "h") if direction == "b" else (direction,):
            if along == "v":
                start = np.maximum(y1[candidates], cy1)
                stop = np.minimum(y2[candidates], cy2)
                gap = np.maximum(x1[candidates] - cx2, cx1 - x2[candidates])
            else:
                start = np.maximum(x1[candidates], cx1)
                stop = np.minimum(x2[candidates], cx2)
                gap = np.maximum(y1[candidates] - cy2, cy1 - y2[candidates])
            beside = (stop > start) & (gap < window)
            if not beside.any():
                continue
            run = stop[beside] - start[beside]
            gaps = np.maximum(gap[beside], 0.0)
            limits = np.array([factor * lef_spacing(rule, width, value) for value in run])
            found = candidates[beside]
            if nearest is None or gaps.min() < nearest:
                nearest = float(gaps.min())
            for position in np.nonzero(gaps < limits)[0]:
                under.append((start[beside][position], stop[beside][position], gaps[position], limits[position],
                              int(found[position])))
        under_length = 0.0
        if under:
            spans = sorted((start, stop) for start, stop, _, _, _ in under)
            reach = None
            for start, stop in spans:
                if reach is None or start > reach:
                    under_length += stop - start
                    reach = stop
                elif stop > reach:
                    under_length += stop - reach
                    reach = stop
        worst = min(under, key=lambda item: item[2] - item[3]) if under else None
        results.append({"kind": int(kind[index]), "length": length, "rect": (cx1, cy1, cx2, cy2),
                        "owner": int(owner[index]), "nearest": nearest, "worst": worst, "under_length": under_length})
    return results, table


def neighbour_name(layout, owner):
    if owner >= 0:
        return layout.net_names[owner]
    if owner == OBSTRUCTION_OWNER:
        return "(obstruction)"
    if owner == FILL_OWNER:
        return "(fill)"
    return "(unconnected pin)"


def main():
    parser = argparse.ArgumentParser(description="Measure the spacing of clock wires on a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layers", nargs="+", default=["M5", "M6", "M7"])
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--select", choices=("use", "rule", "both"), default="both")
    parser.add_argument("--clock-net", action="append", default=[])
    parser.add_argument("--window", type=float, default=0.5)
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--max-under-pct", type=float, default=0.0,
                        help="share of the clock wire's length, in percent, that may lie under the rule")
    parser.add_argument("--pin-stub", type=float, default=0.0,
                        help="um from a port pin within which a clock wire and another port's wire, both leaving "
                             "their pins, are held to the LEF spacing of the pin row alone")
    arguments = parser.parse_args()

    try:
        # Read the technology and the masters
        lef = Lef()
        for path in [arguments.tech_lef] + arguments.lef:
            lef.read(path)
            progress(f"read {path}")
        for layer in arguments.layers:
            if lef.layers.get(layer, {}).get("type") != "ROUTING":
                raise InputError(f"layer {layer} is not a routing layer of {arguments.tech_lef}")

        # Read the layout
        layout = Layout(lef, arguments.layers, arguments.select, arguments.clock_net)
        layout.read(arguments.def_path)
        if layout.design is None or layout.dbu is None:
            raise InputError("the DEF has no DESIGN or UNITS")
        for layer in arguments.layers:
            layer_rule(lef, layer, layout.dbu)
        names = layout.net_index
        for net, layer, rect in layout.pending_pins:
            if net not in names:
                raise InputError(f"pin of net {net} on {layer}: no such net")
            layout.add(layer, rect, names[net], IO_PIN)
        layout.place_instances()
        missing = set(arguments.clock_net) - set(names)
        if missing:
            raise InputError(f"no net {' '.join(sorted(missing))}")
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL clock spacing: cannot read the inputs: {error}")
        return 2

    # Count the clock nets and rules
    design = layout.design
    dbu = layout.dbu
    clock_nets = [index for index in range(len(layout.clock)) if layout.clock[index]]
    use_count = sum(1 for use in layout.net_use if use == "CLOCK")
    rule_count = sum(1 for rule in layout.net_rule if rule is not None)
    progress(f"{design}: {len(clock_nets)} clock nets of {layout.regular_nets} ({use_count} USE CLOCK, "
             f"{rule_count} with a non-default rule, selection '{arguments.select}')")
    for name, rule in layout.rules.items():
        spacings = ", ".join(f"{layer} {entry['spacing'] / dbu:.3f}" for layer, entry in rule.items()
                             if entry["spacing"] is not None)
        users = sum(1 for value in layout.net_rule if value == name)
        progress(f"{design}: rule {name} on {users} nets, spacing {spacings or 'none'} um")
    for master, count in sorted(layout.macro_counts.items()):
        progress(f"{design}: {count} instances of {master} with pins or obstructions on {' '.join(arguments.layers)}")
    for layer, count in layout.blockages.items():
        if count:
            progress(f"{design}: {count} routing blockages on {layer} are not metal and are not measured")

    # Measure each layer
    # The search reaches at least twice the rule, so that no shape under it can be missed.
    rows = []
    summary = []
    checked_shapes = 0
    checked_length = 0.0
    smallest_all = None
    for layer in arguments.layers:
        rule = layer_rule(lef, layer, dbu)
        limit = arguments.factor * lef_spacing(rule, rule["width"], 0.0)
        window = max(arguments.window * dbu, 2 * limit)
        results, table = measure(layout, layer, arguments.factor, window, 2.0 * dbu)
        checked_shapes += len(results)
        groups = {"all": [], "rule": [], "default": []}
        for result in results:
            groups["all"].append(result)
            groups["rule" if layout.net_rule[result["owner"]] else "default"].append(result)
        for group, members in groups.items():
            wires = [result for result in members if result["kind"] == WIRE]
            length = sum(result["length"] for result in wires) / dbu
            under = [result for result in wires if result["worst"]]
            under_length = sum(result["under_length"] for result in under) / dbu
            others = [result for result in members if result["kind"] != WIRE and result["worst"]]
            distances = [result["nearest"] for result in members if result["nearest"] is not None]
            smallest = min(distances) / dbu if distances else None
            nets = len({result["owner"] for result in members})
            summary.append((design, layer, group, nets, len(wires), length, len(under), under_length,
                            len(others), smallest, limit / dbu))
            if group == "all" and not members:
                progress(f"{design} {layer}: no clock wire")
            elif group == "all":
                checked_length += length
                if smallest is not None and (smallest_all is None or smallest < smallest_all):
                    smallest_all = smallest
                smallest_text = f"{smallest:.3f} um" if smallest is not None else f"none within {window / dbu} um"
                progress(f"{design} {layer}: {length:.1f} um of clock wire in {len(wires)} segments of {nets} nets, "
                         f"{len(under)} segments under {limit / dbu:.3f} um for {under_length:.1f} um, "
                         f"{len(others)} via and patch shapes under it, smallest {smallest_text}")
            elif members:
                label = "on a non-default rule" if group == "rule" else "on the default rule"
                smallest_text = f"{smallest:.3f} um" if smallest is not None else "none near"
                progress(f"{design} {layer}:   {nets} nets {label}: {length:.1f} um in {len(wires)} segments, "
                         f"{len(under)} segments under the rule for {under_length:.1f} um, smallest {smallest_text}")
        for result in results:
            if not result["worst"]:
                continue
            start, stop, gap, needed, neighbour = result["worst"]
            x1, y1, x2, y2 = (value / dbu for value in result["rect"])
            other = int(table[neighbour, 4])
            other_kind = KIND_NAMES[int(table[neighbour, 5])]
            net = layout.net_names[result["owner"]]
            row = (design, layer, net, layout.net_rule[result["owner"]] or "default", KIND_NAMES[result["kind"]],
                   x1, y1, x2, y2, gap / dbu, needed / dbu, (stop - start) / dbu, result["under_length"] / dbu,
                   neighbour_name(layout, other), other_kind)
            rows.append(row)

    # Set apart the stubs that leave neighbouring port pins
    # Port pins stand at the pin plan's pitch, so the wires leaving them can keep only the LEF spacing there.
    pin_shapes = {}
    for net, layer, rect in layout.pending_pins:
        pin_shapes.setdefault((net, layer), []).append(tuple(value / dbu for value in rect))

    def near_pin(net, layer, rect):
        reach = arguments.pin_stub
        return any(rect[0] - reach <= pin[2] and pin[0] <= rect[2] + reach and
                   rect[1] - reach <= pin[3] and pin[1] <= rect[3] + reach
                   for pin in pin_shapes.get((net, layer), []))

    stubs = []
    if arguments.pin_stub > 0:
        kept = []
        for row in rows:
            rect = row[5:9]
            neighbour = row[13]
            stub = (row[9] >= row[10] / arguments.factor and near_pin(row[2], row[1], rect)
                    and (neighbour, row[1]) in pin_shapes and near_pin(neighbour, row[1], rect))
            (stubs if stub else kept).append(row)
        rows = kept
    for row in stubs:
        progress(f"{design} {row[1]}: pin stub of {row[2]} at ({(row[5] + row[7]) / 2:.3f}, "
                 f"{(row[6] + row[8]) / 2:.3f}) {row[9]:.3f} um from the stub of port {row[13]}, "
                 f"at least the LEF spacing, for {row[12]:.3f} um")

    if checked_shapes == 0:
        print(f"FAIL clock spacing: {design} has no clock shape on {' '.join(arguments.layers)}, nothing was measured")
        return 2

    # Write the report
    rows.sort(key=lambda row: (row[9], row[9] - row[10], row[1], row[2]))
    with open(arguments.report, "w") as handle:
        handle.write("design\tlayer\tnet\trule\tshape\tx1_um\ty1_um\tx2_um\ty2_um\tdistance_um\trequired_um\t"
                     "run_um\tunder_um\tneighbour\tneighbour_shape\n")
        for row in rows:
            handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("design\tlayer\tgroup\tclock_nets\tsegments\tlength_um\tunder_segments\tunder_um\t"
                         "under_vias_patches\tsmallest_um\trequired_um\n")
            for entry in summary:
                handle.write("\t".join("-" if value is None else f"{value:.3f}" if isinstance(value, float)
                                       else str(value) for value in entry) + "\n")
    progress(f"{design}: wrote {arguments.report}")

    # Name the worst spots, one a net, and judge the share of the clock wire under the rule
    if rows:
        worst = []
        seen = set()
        for row in rows:
            if row[2] in seen:
                continue
            seen.add(row[2])
            worst.append(f"{row[2]} {row[1]} at ({(row[5] + row[7]) / 2:.3f}, {(row[6] + row[8]) / 2:.3f}) "
                         f"{row[9]:.3f} um from {row[13]} ({row[14]})")
            if len(worst) == arguments.worst:
                break
        wires = sum(1 for row in rows if row[4] == "wire")
        length = sum(row[12] for row in rows if row[4] == "wire")
        share = 100.0 * length / checked_length if checked_length else 100.0
        text = (f"{design} has {wires} clock wire segments ({length:.1f} um, {share:.2f}% of "
                f"{checked_length:.1f} um) and {len(rows) - wires} via or patch shapes under "
                f"{arguments.factor:g} x the LEF spacing; worst: " + "; ".join(worst))
        if share > arguments.max_under_pct:
            print(f"FAIL clock spacing: {text}, over the {arguments.max_under_pct:g}% allowed")
            return 1
        print(f"PASS clock spacing: {text}, within the {arguments.max_under_pct:g}% allowed")
        return 0
    smallest_text = f"{smallest_all:.3f} um" if smallest_all is not None else "none near"
    stub_text = f", {len(stubs)} port pin stubs at the pin row's spacing" if stubs else ""
    print(f"PASS clock spacing: {design} keeps {arguments.factor:g} x the LEF spacing on every clock shape of "
          f"{' '.join(arguments.layers)} ({checked_length:.1f} um of clock wire, smallest {smallest_text}{stub_text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
