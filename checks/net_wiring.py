import argparse
import re
import sys

from eco_nets import EcoError, read_net_list

NAME = "wiring"
QUOTED = re.compile(r'"[^"]*"|\S+')
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_VALUES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "VOLTAGE", "FIXEDBUMP",
              "XTALK", "SHIELDNET")


class LayoutError(Exception):
    pass


def layout_items(path, sections):
    """Yields the section and words of every item of some sections of a DEF, and its UNITS line."""
    section = None
    words = []
    with open(path) as source:
        for line in source:
            if section is None:
                head = line.split()
                if not head:
                    continue
                if head[0] == "UNITS":
                    yield "UNITS", head
                elif head[0] in sections:
                    section = head[0]
                continue
            if line.startswith("END ") and line.split()[1] == section:
                if words:
                    raise LayoutError(f"{path}: {section} ends inside an item")
                section = None
                continue
            words.extend(QUOTED.findall(line) if '"' in line else line.split())
            if words and words[-1] == ";":
                yield section, words
                words = []
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no end")


# via layers

def read_technology(paths):
    kinds = {}
    vias = {}
    for path in paths:
        block = None
        name = None
        with open(path) as source:
            for line in source:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "VIA":
                            vias[name] = []
                    elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        block, name = words[0], words[0]
                    continue
                if words == ["END", name]:
                    block = None
                elif block == "LAYER" and words[0] == "TYPE":
                    kinds[name] = words[1]
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].append(words[1])
    return kinds, vias


class Vias:
    def __init__(self, technology_paths):
        self.kinds, self.layers = read_technology(technology_paths)

    def add_layout_via(self, words):
        layers = []
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
            elif word == "LAYERS" and words[index - 1] == "+":
                layers.extend(words[index + 1:index + 4])
        self.layers[words[1]] = list(dict.fromkeys(layers))

    def other_layer(self, layer, name, where):
        metals = [each for each in self.layers.get(name, []) if self.kinds.get(each) == "ROUTING"]
        if len(metals) != 2 or layer not in metals:
            raise LayoutError(f"{where}: a wire leaves via {name} from {layer}, and the via's metal layers are not "
                              "known (give the technology LEF)")
        return metals[1 - metals.index(layer)]


# wiring of one net as a set of shapes
# A wire is kept with its layer, width (special wiring), shape, style, taper and mask, and with its end
# points in order, so that a path written in other pieces or the other way round gives the same set.

class Words:
    def __init__(self, words, where):
        self.words = words
        self.where = where
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.words[index] if index < len(self.words) else None

    def next(self):
        if self.position >= len(self.words):
            raise LayoutError(f"{self.where}: ends early")
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, word):
        found = self.next()
        if found != word:
            raise LayoutError(f"{self.where}: '{found}' where '{word}' was expected")

    def integer(self):
        word = self.next()
        try:
            return int(word)
        except ValueError:
            raise LayoutError(f"{self.where}: '{word}' is not a whole number of database units")

    def point(self, previous=None):
        self.expect("(")
        values = []
        while self.peek() != ")":
            if self.peek() == "*":
                self.next()
                if previous is None or len(values) > 1:
                    raise LayoutError(f"{self.where}: '*' without a previous point")
                values.append(previous[len(values)])
            else:
                values.append(self.integer())
        self.expect(")")
        if len(values) not in (2, 3):
            raise LayoutError(f"{self.where}: a point of {len(values)} values")
        return (values[0], values[1], values[2] if len(values) == 3 else None)


class Net:
    def __init__(self, name):
        self.name = name
        self.rule = None
        self.shapes = set()
        self.shape_count = 0

    def add(self, shape):
        self.shapes.add(shape)
        self.shape_count += 1

    def counts(self):
        segments = sum(1 for shape in self.shapes if shape[0] in ("wire", "rect", "polygon", "virtual"))
        return segments, len(self.shapes) - segments


def read_path(words, net, special, vias):
    layer = words.next()
    width = words.integer() if special else None
    shape = style = taper = None
    while True:
        if special and words.peek() == "+" and words.peek(1) in ("SHAPE", "STYLE"):
            words.next()
            if words.next() == "SHAPE":
                shape = words.next()
            else:
                style = words.next()
        elif not special and words.peek() == "TAPER":
            taper = words.next()
        elif not special and words.peek() == "TAPERRULE":
            words.next()
            taper = "TAPERRULE " + words.next()
        elif not special and words.peek() == "STYLE":
            words.next()
            style = words.next()
        else:
            break
    current = None
    mask = None
    via_before = None
    while True:
        word = words.peek()
        if word == "(":
            point = words.point(current)
            if via_before:
                layer = vias.other_layer(layer, via_before, words.where)
                via_before = None
            if current is not None:
                ends = tuple(sorted((current, point), key=lambda end: (end[0], end[1], end[2] or 0)))
                net.add(("wire", layer, width, shape, style, taper, mask) + ends)
            current = point
            mask = None
        elif word == "MASK":
            words.next()
            mask = words.next()
        elif word == "RECT":
            words.next()
            if current is None:
                raise LayoutError(f"{words.where}: a patch before any point")
            words.expect("(")
            x0, y0, x1, y1 = (words.integer() for _ in range(4))
            words.expect(")")
            x, y = current[0], current[1]
            net.add(("rect", layer, width, shape, mask, min(x + x0, x + x1), min(y + y0, y + y1),
                     max(x + x0, x + x1), max(y + y0, y + y1)))
            mask = None
        elif word == "VIRTUAL":
            words.next()
            point = words.point(current)
            if current is None:
                raise LayoutError(f"{words.where}: a virtual wire before any point")
            ends = tuple(sorted((current[:2], point[:2])))
            net.add(("virtual", layer) + ends)
            current = point
        elif word in ("NEW", "+", ";") or word is None:
            return
        else:
            name = words.next()
            if current is None:
                raise LayoutError(f"{words.where}: via {name} before any point")
            orient = words.next() if words.peek() in ORIENTS else "N"
            array = None
            if words.peek() == "DO":
                words.next()
                columns = words.integer()
                words.expect("BY")
                rows = words.integer()
                words.expect("STEP")
                array = (columns, rows, words.integer(), words.integer())
            net.add(("via", name, current[0], current[1], orient, mask, array, shape))
            mask = None
            via_before = name


def read_net(words, special, vias, net=None):
    words.next()
    name = words.next()
    if net is None:
        net = Net(name)
    while words.peek() == "(":
        while words.next() != ")":
            pass
    shape = None
    mask = None
    while words.peek() != ";":
        words.expect("+")
        key = words.next()
        if key in ROUTING or key == "SHIELD":
            if key == "SHIELD":
                words.next()
            while True:
                read_path(words, net, special, vias)
                if words.peek() != "NEW":
                    break
                words.next()
        elif key == "NONDEFAULTRULE":
            net.rule = words.next()
        elif key in NET_VALUES:
            words.next()
        elif key == "PROPERTY":
            while words.peek() not in ("+", ";"):
                words.next()
        elif special and key == "SHAPE":
            shape = words.next()
        elif special and key == "MASK":
            mask = words.next()
        elif special and key in ("RECT", "POLYGON"):
            layer = words.next()
            if words.peek() == "+" and words.peek(1) == "MASK":
                words.next()
                words.next()
                mask = words.next()
            points = [words.point()]
            while words.peek() == "(":
                points.append(words.point(points[-1]))
            points = tuple(point[:2] for point in points)
            if key == "RECT":
                (x0, y0), (x1, y1) = points
                net.add(("rect", layer, None, shape, mask, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                net.add(("polygon", layer, shape, mask, points))
            mask = None
        elif special and key == "VIA":
            via = words.next()
            if words.peek() == "+" and words.peek(1) == "MASK":
                words.next()
                words.next()
                mask = words.next()
            orient = words.next() if words.peek() in ORIENTS else "N"
            while words.peek() == "(":
                x, y, _ = words.point()
                net.add(("via", via, x, y, orient, mask, None, shape))
            mask = None
        else:
            raise LayoutError(f"{words.where}: '+ {key}' is not read")
    return net


def read_wiring(path, vias):
    nets = {}
    escaped = {}
    for section, words in layout_items(path, ("VIAS", "SPECIALNETS", "NETS")):
        if section == "UNITS":
            continue
        if words[0] != "-":
            raise LayoutError(f"{path}: {section} item '{' '.join(words[:4])}' not understood")
        if section == "VIAS":
            vias.add_layout_via(words)
            continue
        key = words[1].replace("\\", "")
        if escaped.setdefault(key, words[1]) != words[1]:
            raise LayoutError(f"{path}: nets {words[1]} and {escaped[key]} have one name")
        where = f"{path}: {section.lower()} {key}"
        nets[key] = read_net(Words(words, where), section == "SPECIALNETS", vias, nets.get(key))
    if not nets:
        raise LayoutError(f"{path}: no nets")
    return nets


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def describe(shape):
    kind = shape[0]
    if kind == "wire":
        _, layer, width, shape_type, style, taper, mask, start, end = shape
        extra = "".join(f" {label} {value}" for label, value in
                        (("width", width), ("shape", shape_type), ("style", style), ("taper", taper), ("mask", mask))
                        if value is not None)
        return f"{layer} wire {start[:2]} to {end[:2]}{extra}" + ("" if start[2] is None and end[2] is None else
                                                                   f" extensions {start[2]} {end[2]}")
    if kind == "via":
        _, name, x, y, orient, mask, array, shape_type = shape
        return f"via {name} at ({x}, {y}) {orient}" + (f" array {array}" if array else "") + \
            (f" mask {mask}" if mask else "") + (f" shape {shape_type}" if shape_type else "")
    if kind == "rect":
        return f"{shape[1]} patch ({shape[5]}, {shape[6]}) to ({shape[7]}, {shape[8]})"
    if kind == "polygon":
        return f"{shape[1]} polygon {shape[4]}"
    return f"{shape[1]} virtual wire {shape[2]} to {shape[3]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--new", default="spare_", help="prefix of the nets that the final layout may add")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for wires that leave a via")
    parser.add_argument("--eco", help="list of an ECO's nets, which alone may be new or wired anew")
    options = parser.parse_args()

    try:
        listed = read_net_list(options.eco) if options.eco else {}
        start = read_wiring(options.start, Vias(options.lef))
        final = read_wiring(options.final, Vias(options.lef))
    except (LayoutError, EcoError, OSError) as error:
        print(f"{NAME}: FAIL {error}")
        sys.exit(1)

    faults = []
    identical = 0
    rewired = kept = 0
    for name in sorted(listed):
        if name not in final:
            faults.append(f"net {name} is listed as {listed[name][0]} and is not in the final layout")
        elif (listed[name][0] == "new") != (name not in start):
            faults.append(f"net {name} is listed as {listed[name][0]} and is {'not ' if name not in start else ''}"
                          "in the start layout")
    for name, net in start.items():
        other = final.get(name)
        if other is None:
            if name not in listed:
                faults.append(f"net {name} is not in the final layout")
            continue
        if name in listed:
            if net.shapes != other.shapes or net.rule != other.rule:
                rewired += 1
            else:
                kept += 1
            continue
        if net.rule != other.rule:
            faults.append(f"net {name} has rule {net.rule} at the start and {other.rule} at the end")
            continue
        if net.shapes == other.shapes:
            identical += 1
            continue
        removed = sorted(net.shapes - other.shapes, key=str)
        added = sorted(other.shapes - net.shapes, key=str)
        if removed:
            faults.append(f"net {name}: {describe(removed[0])} is gone, {plural(len(removed), 'shape')} gone and "
                          f"{len(added)} added")
        else:
            faults.append(f"net {name}: {describe(added[0])} is new, {plural(len(added), 'shape')} added")

    new_nets = sorted(name for name in final if name not in start)
    segments = vias = 0
    for name in new_nets:
        if options.eco and name not in listed:
            faults.append(f"net {name} is new and not on {options.eco}")
            continue
        if not options.eco and not name.startswith(options.new):
            faults.append(f"net {name} is new and does not begin with {options.new}")
            continue
        net_segments, net_vias = final[name].counts()
        segments += net_segments
        vias += net_vias
        print(f"{NAME}: new net {name}, {net_segments} segments, {net_vias} vias")

    if options.eco:
        print(f"{NAME}: {plural(len(listed), 'net')} on {options.eco}, {rewired} of the start's wired anew and "
              f"{kept} kept")
    print(f"{NAME}: {len(start)} nets compared, {identical} identical")
    print(f"{NAME}: {len(new_nets)} new nets, {segments} segments and {vias} vias")
    if faults:
        for fault in faults[:20]:
            print(f"{NAME}: {fault}")
        print(f"{NAME}: FAIL {plural(len(faults), 'fault')}")
        sys.exit(1)
    print(f"{NAME}: pass")


if __name__ == "__main__":
    main()
