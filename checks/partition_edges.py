import argparse
import os
import re
import sys

NAME = "partition_edges"
TOKEN = re.compile(r'"[^"]*"|\(|\)|;|[^\s();]+')
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SIDES = ("south", "north", "west", "east")


class LayoutError(Exception):
    pass


# technology layers and vias

def read_technology(path, dbu):
    widths = {}
    vias = {}
    kinds = {}
    with open(path) as source:
        lines = source.read().split("\n")
    block = None
    name = None
    layer = None
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block, name = words[0], words[1]
                if block == "VIA":
                    vias[name] = []
                layer = None
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block, name = words[0], words[0]
            continue
        if words == ["END", name]:
            block = None
            continue
        if block == "LAYER" and words[0] == "TYPE":
            kinds[name] = words[1]
        elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and name not in widths:
            widths[name] = round(float(words[1]) * dbu)
        elif block == "VIA" and words[0] == "LAYER":
            layer = words[1]
        elif block == "VIA" and words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if words[1] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise LayoutError(f"{path}:{line_number}: via {name} rectangle not understood")
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in values)
            vias[name].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif block == "VIA" and words[0] in ("POLYGON", "VIARULE"):
            # such a via is kept unread and fails the check only where it is used
            vias[name] = None
    if not widths:
        raise LayoutError(f"{path}: no routing layer widths")
    return widths, vias, kinds


# tokens of the layout

class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.words = TOKEN.findall(source.read())
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.words[index] if index < len(self.words) else None

    def next(self):
        if self.position >= len(self.words):
            raise LayoutError(f"{self.path}: ends early")
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, word):
        found = self.next()
        if found != word:
            raise LayoutError(f"{self.path}: '{found}' where '{word}' was expected, near token {self.position}")

    def integer(self):
        word = self.next()
        try:
            return int(word)
        except ValueError:
            try:
                value = float(word)
            except ValueError:
                raise LayoutError(f"{self.path}: '{word}' is not a number, near token {self.position}")
            if value != int(value):
                raise LayoutError(f"{self.path}: coordinate {word} is not a whole database unit")
            return int(value)

    def skip_statement(self):
        while self.next() != ";":
            pass

    def point(self, previous=None):
        self.expect("(")
        values = []
        while self.peek() != ")":
            word = self.next()
            if word == "*":
                if previous is None:
                    raise LayoutError(f"{self.path}: '*' without a previous point, near token {self.position}")
                values.append(previous[len(values)])
            else:
                self.position -= 1
                values.append(self.integer())
        self.expect(")")
        if len(values) not in (2, 3):
            raise LayoutError(f"{self.path}: a point of {len(values)} values, near token {self.position}")
        return values


def transform(rect, orient, x, y):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for px, py in corners:
        if orient in ("FN", "FS", "FE", "FW"):
            px = -px
            orient_base = orient[1]
        else:
            orient_base = orient
        if orient_base == "N":
            qx, qy = px, py
        elif orient_base == "S":
            qx, qy = -px, -py
        elif orient_base == "W":
            qx, qy = -py, px
        else:
            qx, qy = py, -px
        turned.append((qx, qy))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


class Layout:
    def __init__(self, path, technology_path, edge_width, edge_layers, supply_clearance):
        self.path = path
        self.technology_path = technology_path
        self.edge_width = edge_width
        self.edge_layers = edge_layers
        self.supply_clearance = supply_clearance
        self.dbu = None
        self.die = None
        self.strips = None
        self.vias = {}
        self.rules = {}
        self.pins = []
        self.shapes = []
        self.columns = None
        self.column_shapes = []
        self.sections = []

    def via_shapes(self, name, orient, x, y):
        shapes = self.vias.get(name, self.technology_vias.get(name, "missing"))
        if shapes == "missing":
            raise LayoutError(f"{self.path}: via {name} is defined neither in the layout nor in the technology")
        if shapes is None:
            raise LayoutError(f"{self.path}: via {name} has shapes that are not read")
        return [(layer, transform(rect, orient, x, y)) for layer, rect in shapes]

    def add(self, layer, rect, net, kind):
        for strip_layer, box in self.strips.values():
            if layer == strip_layer and overlaps(rect, box):
                self.shapes.append((layer, rect, net, kind))
                break
        if self.columns is not None:
            self.add_to_columns(layer, rect, net, kind)

    def add_to_columns(self, layer, rect, net, kind):
        for column in self.columns:
            if layer == column["layer"] and overlaps(rect, column["box"]):
                self.column_shapes.append((layer, rect, net, kind))
                return

    # supply columns
    # a column runs between the edge strips, since within a strip the pins' rule governs: a signal
    # pin may stand in a column there, with its wire on its own track
    def open_columns(self):
        clearance = round(self.supply_clearance * self.dbu)
        strip = round(self.edge_width * self.dbu)
        self.columns = []
        for pin in self.pins:
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            x0, _, x1, _ = pin["rect"]
            box = (x0 - clearance, self.die[1] + strip, x1 + clearance, self.die[3] - strip)
            self.columns.append({"net": pin["net"], "use": pin["use"], "layer": pin["layer"],
                                 "pin": pin["rect"], "box": box})
        for pin in self.pins:
            self.add_to_columns(pin["layer"], pin["rect"], pin["net"], "pin")

    # sections

    def read(self):
        tokens = Tokens(self.path)
        while True:
            word = tokens.peek()
            if word is None:
                raise LayoutError(f"{self.path}: no END DESIGN")
            tokens.next()
            if word == "END":
                if tokens.next() != "DESIGN":
                    raise LayoutError(f"{self.path}: stray END")
                break
            if word == "UNITS":
                tokens.expect("DISTANCE")
                tokens.expect("MICRONS")
                self.dbu = tokens.integer()
                tokens.expect(";")
                self.widths, self.technology_vias, self.kinds = read_technology(self.technology_path, self.dbu)
            elif word == "DIEAREA":
                if self.dbu is None:
                    raise LayoutError(f"{self.path}: DIEAREA before UNITS")
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point())
                tokens.expect(";")
                if len(points) != 2:
                    raise LayoutError(f"{self.path}: die area of {len(points)} points, only a rectangle is checked")
                (x0, y0), (x1, y1) = points
                self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                self.strips = strips_of(self.die, round(self.edge_width * self.dbu), self.edge_layers)
            elif word in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS"):
                if self.dbu is None or self.die is None:
                    raise LayoutError(f"{self.path}: {word} before UNITS or DIEAREA")
                if word in ("SPECIALNETS", "NETS", "FILLS") and "PINS" not in self.sections:
                    raise LayoutError(f"{self.path}: {word} before PINS, so the supply columns are not known")
                count = tokens.integer()
                tokens.expect(";")
                reader = getattr(self, "read_" + word.lower())
                found = 0
                while tokens.peek() == "-":
                    tokens.next()
                    reader(tokens)
                    found += 1
                tokens.expect("END")
                tokens.expect(word)
                if found != count:
                    raise LayoutError(f"{self.path}: {word} declares {count} items, holds {found}")
                self.sections.append(word)
                if word == "PINS":
                    self.open_columns()
            elif word == "PROPERTYDEFINITIONS":
                while tokens.peek() != "END":
                    tokens.skip_statement()
                tokens.expect("END")
                tokens.expect(word)
            elif word in ("COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "SLOTS",
                          "STYLES"):
                tokens.integer()
                tokens.expect(";")
                while tokens.peek() == "-":
                    tokens.skip_statement()
                tokens.expect("END")
                tokens.expect(word)
            else:
                tokens.skip_statement()
        for section in ("PINS", "SPECIALNETS", "NETS"):
            if section not in self.sections:
                raise LayoutError(f"{self.path}: no {section} section")

    def read_vias(self, tokens):
        name = tokens.next()
        shapes = []
        rule = {}
        while tokens.peek() != ";":
            tokens.expect("+")
            key = tokens.next()
            if key == "RECT":
                layer = tokens.next()
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.next()
                    tokens.next()
                    tokens.next()
                (x0, y0), (x1, y1) = tokens.point(), tokens.point()
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif key == "POLYGON":
                raise LayoutError(f"{self.path}: via {name} has a polygon, which is not read")
            elif key == "VIARULE":
                rule["rule"] = tokens.next()
            elif key == "LAYERS":
                rule["layers"] = (tokens.next(), tokens.next(), tokens.next())
            elif key == "PATTERN":
                raise LayoutError(f"{self.path}: via {name} has a cut pattern, which is not read")
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = (tokens.integer(), tokens.integer())
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = tuple(tokens.integer() for _ in range(4))
            else:
                raise LayoutError(f"{self.path}: via {name} has '+ {key}', which is not read")
        tokens.expect(";")
        if rule:
            for key in ("layers", "CUTSIZE", "CUTSPACING", "ENCLOSURE"):
                if key not in rule:
                    raise LayoutError(f"{self.path}: via {name} lacks {key}")
            rows, columns = rule.get("ROWCOL", (1, 1))
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", (0, 0))
            bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
            offset = rule.get("OFFSET", (0, 0, 0, 0))
            bottom, cut, top = rule["layers"]
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, (bottom_x, bottom_y), offset[0:2]), (top, (top_x, top_y), offset[2:4])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                shapes.append((layer, (x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                                       x + (width - width // 2) + enclose_x, y + (height - height // 2) + enclose_y)))
            shapes.append((cut, (origin_x - width // 2, origin_y - height // 2,
                                 origin_x + width - width // 2, origin_y + height - height // 2)))
        if not shapes:
            raise LayoutError(f"{self.path}: via {name} has no shapes")
        self.vias[name] = shapes

    def read_nondefaultrules(self, tokens):
        name = tokens.next()
        rule = {}
        while tokens.peek() != ";":
            tokens.expect("+")
            key = tokens.next()
            if key == "LAYER":
                layer = tokens.next()
                entry = {}
                while tokens.peek() not in ("+", ";"):
                    key = tokens.next()
                    entry[key] = tokens.integer()
                if "WIDTH" not in entry:
                    raise LayoutError(f"{self.path}: rule {name} gives {layer} no width")
                rule[layer] = entry
            elif key == "HARDSPACING":
                continue
            else:
                while tokens.peek() not in ("+", ";"):
                    tokens.next()
        tokens.expect(";")
        self.rules[name] = rule

    def read_pins(self, tokens):
        name = tokens.next()
        net = name
        special = False
        use = "SIGNAL"
        ports = []
        port = None
        while tokens.peek() != ";":
            tokens.expect("+")
            key = tokens.next()
            if key == "NET":
                net = tokens.next()
            elif key == "SPECIAL":
                special = True
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif key in ("LAYER", "POLYGON", "VIA"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                if key != "LAYER":
                    raise LayoutError(f"{self.path}: pin {name} has a {key.lower()} shape, which is not read")
                layer = tokens.next()
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    tokens.next()
                    tokens.integer()
                (x0, y0), (x1, y1) = tokens.point(), tokens.point()
                port["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif key in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    raise LayoutError(f"{self.path}: pin {name} placed before its shapes")
                x, y = tokens.point()
                port["place"] = (x, y, tokens.next())
            elif key == "USE":
                use = tokens.next()
            elif key in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                tokens.next()
            elif key.startswith("ANTENNA"):
                while tokens.peek() not in ("+", ";"):
                    tokens.next()
            else:
                raise LayoutError(f"{self.path}: pin {name} has '+ {key}', which is not read")
        tokens.expect(";")
        for port in ports:
            if port["place"] is None:
                raise LayoutError(f"{self.path}: pin {name} has a port that is not placed")
            x, y, orient = port["place"]
            if orient not in ORIENTS:
                raise LayoutError(f"{self.path}: pin {name} has orientation {orient}")
            for layer, rect in port["shapes"]:
                absolute = transform(rect, orient, x, y)
                self.pins.append({"name": name, "net": net.replace("\\", ""), "special": special,
                                  "use": use, "layer": layer, "rect": absolute})
                self.add(layer, absolute, net.replace("\\", ""), "pin")

    def read_fills(self, tokens):
        key = tokens.next()
        if key == "LAYER":
            layer = tokens.next()
            while tokens.peek() != ";":
                word = tokens.next()
                if word == "RECT":
                    (x0, y0), (x1, y1) = tokens.point(), tokens.point()
                    self.add(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), None, "fill")
                elif word == "POLYGON":
                    raise LayoutError(f"{self.path}: fill polygon on {layer}, which is not read")
        elif key == "VIA":
            name = tokens.next()
            while tokens.peek() != ";":
                word = tokens.next()
                if word == "(":
                    tokens.position -= 1
                    x, y = tokens.point()
                    for layer, rect in self.via_shapes(name, "N", x, y):
                        self.add(layer, rect, None, "fill")
        else:
            raise LayoutError(f"{self.path}: fill of kind {key}, which is not read")
        tokens.expect(";")

    # wiring

    def segment(self, layer, start, end, width, extension, net, kind):
        (x0, y0), (x1, y1) = start[:2], end[:2]
        if x0 != x1 and y0 != y1:
            raise LayoutError(f"{self.path}: net {net} has a diagonal wire on {layer}, which is not read")
        half = width // 2
        start_extension = start[2] if len(start) == 3 else extension
        end_extension = end[2] if len(end) == 3 else extension
        if x0 == x1 and y0 == y1:
            rect = (x0 - max(half, start_extension), y0 - max(half, start_extension),
                    x0 + max(half, end_extension), y0 + max(half, end_extension))
        elif x0 == x1:
            low, high = (start_extension, end_extension) if y0 < y1 else (end_extension, start_extension)
            rect = (x0 - half, min(y0, y1) - low, x0 + width - half, max(y0, y1) + high)
        else:
            low, high = (start_extension, end_extension) if x0 < x1 else (end_extension, start_extension)
            rect = (min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + width - half)
        self.add(layer, rect, net, kind)

    def other_layer(self, layer, name, net):
        shapes = self.vias.get(name) or self.technology_vias.get(name) or []
        metals = [shape_layer for shape_layer, _ in shapes if self.kinds.get(shape_layer) == "ROUTING"]
        metals = list(dict.fromkeys(metals))
        if layer in metals and len(metals) == 2:
            return metals[1 - metals.index(layer)]
        if len(metals) != 2:
            raise LayoutError(f"{self.path}: net {net} uses via {name}, whose two metal layers are not known")
        return layer

    def read_path(self, tokens, net, special, rule):
        layer = tokens.next()
        # special wires end flush with their points, regular ones half a width past them
        if special:
            width = tokens.integer()
            extension = 0
            while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE", "MASK"):
                tokens.next()
                if tokens.next() == "STYLE":
                    raise LayoutError(f"{self.path}: net {net} has a wire style, which is not read")
                tokens.next()
        else:
            if layer not in self.widths:
                raise LayoutError(f"{self.path}: net {net} is routed on {layer}, which has no width in the technology")
            width = self.widths[layer]
            layer_rule = self.rules.get(rule, {}).get(layer) if rule else None
            if tokens.peek() == "TAPER":
                tokens.next()
                layer_rule = None
            elif tokens.peek() == "TAPERRULE":
                tokens.next()
                taper = tokens.next()
                layer_rule = self.rules.get(taper, {}).get(layer)
                if layer_rule is None:
                    raise LayoutError(f"{self.path}: net {net} tapers to rule {taper}, which is not defined here")
            if tokens.peek() == "STYLE":
                raise LayoutError(f"{self.path}: net {net} has a wire style, which is not read")
            if layer_rule:
                width = layer_rule["WIDTH"]
            extension = layer_rule.get("WIREEXT", width // 2) if layer_rule else width // 2
        kind = "special" if special else "wire"
        current = None
        while True:
            word = tokens.peek()
            if word == "(":
                point = tokens.point(current)
                if current is not None:
                    self.segment(layer, current, point, width, extension, net, kind)
                current = point
            elif word == "MASK":
                tokens.next()
                tokens.next()
            elif word == "RECT":
                tokens.next()
                if current is None:
                    raise LayoutError(f"{self.path}: net {net} has a patch before any point")
                tokens.expect("(")
                x0, y0, x1, y1 = (tokens.integer() for _ in range(4))
                tokens.expect(")")
                self.add(layer, (current[0] + x0, current[1] + y0, current[0] + x1, current[1] + y1), net, "patch")
            elif word == "VIRTUAL":
                tokens.next()
                current = tokens.point(current)
            elif word in ("NEW", "+", ";") or word is None:
                return
            else:
                name = tokens.next()
                orient = "N"
                if tokens.peek() in ORIENTS:
                    orient = tokens.next()
                if current is None:
                    raise LayoutError(f"{self.path}: net {net} has via {name} before any point")
                places = [(current[0], current[1])]
                if tokens.peek() == "DO":
                    tokens.next()
                    columns = tokens.integer()
                    tokens.expect("BY")
                    rows = tokens.integer()
                    tokens.expect("STEP")
                    step_x, step_y = tokens.integer(), tokens.integer()
                    places = [(current[0] + column * step_x, current[1] + row * step_y)
                              for column in range(columns) for row in range(rows)]
                for x, y in places:
                    for via_layer, rect in self.via_shapes(name, orient, x, y):
                        self.add(via_layer, rect, net, "via")
                layer = self.other_layer(layer, name, net)
                if not special:
                    width = self.widths.get(layer, width)
                    layer_rule = self.rules.get(rule, {}).get(layer) if rule else None
                    if layer_rule:
                        width = layer_rule["WIDTH"]
                    extension = layer_rule.get("WIREEXT", width // 2) if layer_rule else width // 2
                current = [current[0], current[1]]

    def read_net(self, tokens, special):
        net = tokens.next().replace("\\", "")
        while tokens.peek() == "(":
            while tokens.next() != ")":
                pass
        paths = []
        rule = None
        while tokens.peek() != ";":
            tokens.expect("+")
            key = tokens.next()
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                paths.append(tokens.position)
                self.skip_routing(tokens)
            elif key == "SHIELD":
                tokens.next()
                paths.append(tokens.position)
                self.skip_routing(tokens)
            elif key == "NONDEFAULTRULE":
                rule = tokens.next()
                if rule not in self.rules:
                    raise LayoutError(f"{self.path}: net {net} names rule {rule}, which is not defined here")
            elif key in ("RECT", "POLYGON", "VIA") and special:
                if key == "POLYGON":
                    raise LayoutError(f"{self.path}: net {net} has a polygon, which is not read")
                if key == "RECT":
                    layer = tokens.next()
                    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                        tokens.next()
                        tokens.next()
                        tokens.next()
                    (x0, y0), (x1, y1) = tokens.point(), tokens.point()
                    self.add(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), net, "special")
                else:
                    name = tokens.next()
                    orient = tokens.next() if tokens.peek() in ORIENTS else "N"
                    while tokens.peek() == "(":
                        x, y = tokens.point()
                        for layer, rect in self.via_shapes(name, orient, x, y):
                            self.add(layer, rect, net, "via")
            elif key in ("SUBNET", "VPIN"):
                raise LayoutError(f"{self.path}: net {net} has a {key.lower()}, which is not read")
            elif key in ("USE", "SOURCE", "PATTERN", "WEIGHT", "ESTCAP", "ORIGINAL", "SHIELDNET", "XTALK",
                         "FREQUENCY", "FIXEDBUMP", "VOLTAGE"):
                tokens.next()
            elif key == "PROPERTY":
                tokens.next()
                tokens.next()
            else:
                raise LayoutError(f"{self.path}: net {net} has '+ {key}', which is not read")
        end = tokens.position

        for start in paths:
            tokens.position = start
            while True:
                self.read_path(tokens, net, special, rule)
                if tokens.peek() != "NEW":
                    break
                tokens.next()
        tokens.position = end
        tokens.expect(";")

    def skip_routing(self, tokens):
        while True:
            word = tokens.peek()
            if word == ";" or word is None:
                return
            if word == "+" and tokens.peek(1) not in ("SHAPE", "STYLE", "MASK"):
                return
            tokens.next()

    def read_specialnets(self, tokens):
        self.read_net(tokens, True)

    def read_nets(self, tokens):
        self.read_net(tokens, False)


# edge strips

def strips_of(die, width, edge_layers):
    x0, y0, x1, y1 = die
    big = 10 ** 12
    boxes = {"south": (-big, -big, big, y0 + width), "north": (-big, y1 - width, big, big),
             "west": (-big, -big, x0 + width, big), "east": (x1 - width, -big, big, big)}
    return {side: (layer, boxes[side]) for side, layer in edge_layers.items()}


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def inside(rect, box):
    return rect[0] >= box[0] and rect[2] <= box[2] and rect[1] >= box[1] and rect[3] <= box[3]


def pin_side(rect, die):
    sides = []
    if rect[1] <= die[1]:
        sides.append("south")
    if rect[3] >= die[3]:
        sides.append("north")
    if rect[0] <= die[0]:
        sides.append("west")
    if rect[2] >= die[2]:
        sides.append("east")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF of the partition")
    parser.add_argument("--edge-width", type=float, default=1.0, help="width of each edge strip, um")
    parser.add_argument("--edge-layers", default="south=M5,north=M5,east=M4",
                        help="pin layer of each edge that has pins, as side=layer,...")
    parser.add_argument("--supply-clearance", type=float, default=0.2,
                        help="width of the open column on each side of a supply pin, um")
    default_technology = None
    if os.environ.get("PLATFORM_DIR"):
        default_technology = os.path.join(os.environ["PLATFORM_DIR"], "lef", "asap7_tech_1x_201209.lef")
    parser.add_argument("--tech-lef", default=default_technology, help="technology LEF for wire widths and vias")
    options = parser.parse_args()

    try:
        edge_layers = {}
        for item in options.edge_layers.split(","):
            side, layer = item.split("=")
            if side not in SIDES or not layer:
                raise ValueError(item)
            edge_layers[side] = layer
    except ValueError:
        print(f"{NAME}: FAIL cannot read the edge layers '{options.edge_layers}'")
        sys.exit(2)
    if not options.supply_clearance >= 0:
        print(f"{NAME}: FAIL supply clearance {options.supply_clearance} is not a width")
        sys.exit(2)
    if not options.tech_lef:
        print(f"{NAME}: FAIL no technology LEF, give --tech-lef or set PLATFORM_DIR")
        sys.exit(2)

    layout = Layout(options.layout, options.tech_lef, options.edge_width, edge_layers, options.supply_clearance)
    try:
        layout.read()
        for side, layer in edge_layers.items():
            if layout.kinds.get(layer) != "ROUTING":
                raise LayoutError(f"{options.tech_lef}: {layer} of the {side} edge is not a routing layer")
    except (LayoutError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"{NAME}: FAIL cannot read the layout: {error}")
        sys.exit(2)

    strips = layout.strips
    dbu = layout.dbu
    die = layout.die
    print(f"{NAME}: {options.layout}, die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um, "
          f"strips {options.edge_width:.3f} um wide, supply columns {options.supply_clearance:.3f} um "
          f"beside each pin, technology {options.tech_lef}")
    print(f"{NAME}: pins, wires, patches, via landings and fill on each edge's pin layer are examined, "
          f"cells are not (they sit in the core)")

    # signal pins by edge
    edge_pins = {side: [] for side in strips}
    for pin in layout.pins:
        if pin["special"]:
            continue
        for side in pin_side(pin["rect"], die):
            if side in strips and strips[side][0] == pin["layer"]:
                edge_pins[side].append(pin)

    faults = []
    pin_metal = set()
    for side, (layer, box) in strips.items():
        counts = {"pin": 0, "track wire": 0, "pin via": 0, "fault": 0}
        along = 0 if side in ("south", "north") else 1
        for shape_layer, rect, net, kind in layout.shapes:
            if shape_layer != layer or not overlaps(rect, box):
                continue
            # the top's wire meets each pin on the pin's own track and net, so only that column is open
            allowed = None
            for pin in edge_pins[side]:
                pin_rect = pin["rect"]
                if pin["net"] != net:
                    continue
                if kind == "pin" and rect == pin_rect:
                    allowed = "pin"
                elif kind in ("wire", "patch", "via") and \
                        rect[along] >= pin_rect[along] and rect[along + 2] <= pin_rect[along + 2]:
                    allowed = "pin via" if kind == "via" else "track wire"
                if allowed:
                    break
            if allowed:
                counts[allowed] += 1
                pin_metal.add((shape_layer, rect, net, kind))
                continue
            counts["fault"] += 1
            faults.append(f"{side} {kind} of {net or 'fill'} on {layer} at "
                          f"({rect[0] / dbu:.3f} {rect[1] / dbu:.3f}) ({rect[2] / dbu:.3f} {rect[3] / dbu:.3f})")
        limit = {"south": f"y < {(die[1] + round(options.edge_width * dbu)) / dbu:.3f}",
                 "north": f"y > {(die[3] - round(options.edge_width * dbu)) / dbu:.3f}",
                 "west": f"x < {(die[0] + round(options.edge_width * dbu)) / dbu:.3f}",
                 "east": f"x > {(die[2] - round(options.edge_width * dbu)) / dbu:.3f}"}[side]
        examined = sum(counts.values())
        print(f"{NAME}: {side} {layer} {limit} um, {len(edge_pins[side])} pins, {examined} shapes examined: "
              f"{counts['pin']} pin shapes, {counts['track wire']} own wires on the pin track, "
              f"{counts['pin via']} own vias at the pin, {counts['fault']} other")
        if not edge_pins[side]:
            faults.append(f"{side} edge has no signal pin on {layer}")

    # supply columns
    supply_nets = {column["net"] for column in layout.columns}
    for use in ("POWER", "GROUND"):
        columns = [column for column in layout.columns if column["use"] == use]
        counts = {"strap": 0, "special": 0, "via": 0, "wire": 0, "neighbour": 0, "fault": 0, "pin metal": 0}
        crowded = []
        for column in columns:
            net, layer, box = column["net"], column["layer"], column["box"]
            before = len(faults)
            strangers = set()
            for shape_layer, rect, shape_net, kind in layout.column_shapes:
                if shape_layer != layer or not overlaps(rect, box):
                    continue
                if shape_net == net:
                    counts["strap" if kind == "pin" else kind if kind in ("special", "via") else "wire"] += 1
                    continue
                # the other supply net's strap can sit inside this column, and the tops land on it as well
                if shape_net in supply_nets and kind in ("pin", "special", "via") and any(
                        other["net"] == shape_net and other["layer"] == layer and inside(rect, other["pin"])
                        for other in layout.columns):
                    counts["neighbour"] += 1
                    continue
                counts["fault"] += 1
                strangers.add(shape_net or "fill")
                if (shape_layer, rect, shape_net, kind) in pin_metal:
                    counts["pin metal"] += 1
                faults.append(f"{net} column {box[0] / dbu:.3f} to {box[2] / dbu:.3f}: {kind} of "
                              f"{shape_net or 'fill'} on {layer} at ({rect[0] / dbu:.3f} {rect[1] / dbu:.3f}) "
                              f"({rect[2] / dbu:.3f} {rect[3] / dbu:.3f})")
            if len(faults) > before:
                crowded.append(f"{NAME}: {net} column {box[0] / dbu:.3f} to {box[2] / dbu:.3f} um holds "
                               f"{len(faults) - before} shapes of {len(strangers)} other nets")
        nets = sorted({column["net"] for column in columns})
        layers = sorted({column["layer"] for column in columns})
        examined = sum(counts.values()) - counts["pin metal"]
        print(f"{NAME}: {use.lower()} columns of {' '.join(nets) or 'no net'} on {' '.join(layers) or 'no layer'}, "
              f"{len(columns)} columns, {examined} shapes examined: {counts['strap']} strap shapes, "
              f"{counts['special']} own special wires, {counts['via']} own vias, {counts['wire']} own other wires, "
              f"{counts['neighbour']} on the other supply strap, {counts['fault']} other "
              f"({counts['pin metal']} of them a signal pin or its own metal at the pin in the edge strip)")
        for line in crowded:
            print(line)
        if not columns:
            faults.append(f"no {use.lower()} pin, so no {use.lower()} column is checked")

    for fault in faults[:40]:
        print(f"{NAME}: fault {fault}")
    if len(faults) > 40:
        print(f"{NAME}: {len(faults) - 40} more faults")
    if faults:
        print(f"{NAME}: FAIL {len(faults)} faults in the edge strips and supply columns")
        sys.exit(1)
    print(f"{NAME}: pass")


if __name__ == "__main__":
    main()
