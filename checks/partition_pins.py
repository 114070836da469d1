import argparse
import sys
from decimal import Decimal, InvalidOperation

NAME = "partition_pins"
SIDES = ("south", "north", "west", "east")


class AbstractError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.shapes = []


class Abstract:
    def __init__(self, path):
        self.path = path
        self.macro = None
        self.attributes = {}
        self.size = None
        self.pins = {}


def number(text, path, line_number):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise AbstractError(f"{path}:{line_number}: '{text}' is not a number")


def read_abstract(path):
    abstract = Abstract(path)
    with open(path) as source:
        lines = source.read().split("\n")

    # statements of the one macro
    state = "library"
    pin = None
    layer = None
    skipped = None
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{line_number}"

        if skipped:
            if words == ["END", skipped]:
                skipped = None
            continue

        if state == "library":
            if words[0] == "MACRO":
                if abstract.macro is not None:
                    raise AbstractError(f"{where}: a second macro {words[1]}")
                abstract.macro = words[1]
                state = "macro"
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
                skipped = words[0] if words[0] != "SITE" else words[1]
            elif words == ["END", "LIBRARY"]:
                state = "end"
            elif words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                raise AbstractError(f"{where}: unexpected '{line.strip()}'")

        elif state == "macro":
            if words[0] == "PIN":
                pin = Pin(words[1])
                if pin.name in abstract.pins:
                    raise AbstractError(f"{where}: pin {pin.name} defined twice")
                abstract.pins[pin.name] = pin
                state = "pin"
            elif words == ["OBS"]:
                state = "obstruction"
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise AbstractError(f"{where}: bad SIZE")
                abstract.size = (number(words[1], path, line_number), number(words[3], path, line_number))
            elif words == ["END", abstract.macro]:
                state = "library"
            elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                abstract.attributes[words[0]] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] != "PROPERTY":
                raise AbstractError(f"{where}: unexpected '{line.strip()}' in the macro")

        elif state == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                pin.attributes[words[0]] = " ".join(word for word in words[1:] if word != ";")
            elif words == ["PORT"]:
                state = "port"
                layer = None
            elif words == ["END", pin.name]:
                state = "macro"
            elif words[0] not in ("PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                                  "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL",
                                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"):
                raise AbstractError(f"{where}: unexpected '{line.strip()}' in pin {pin.name}")

        elif state == "port":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if layer is None or len(values) != 4:
                    raise AbstractError(f"{where}: rectangle without a layer or with {len(values)} values")
                rect = tuple(number(value, path, line_number) for value in values)
                pin.shapes.append((layer, rect))
            elif words == ["END"]:
                state = "pin"
            else:
                # polygons and vias would need a geometry compare of their own
                raise AbstractError(f"{where}: pin {pin.name} has a '{words[0]}' shape, only rectangles are compared")

        elif state == "obstruction":
            if words == ["END"]:
                state = "macro"

        elif state == "end":
            raise AbstractError(f"{where}: text after END LIBRARY")

    if abstract.macro is None:
        raise AbstractError(f"{path}: no macro")
    if state not in ("library", "end"):
        raise AbstractError(f"{path}: ends inside the {state} of {abstract.macro}")
    if abstract.size is None:
        raise AbstractError(f"{path}: no SIZE")
    if not abstract.pins:
        raise AbstractError(f"{path}: no pins")
    for pin in abstract.pins.values():
        if not pin.shapes:
            raise AbstractError(f"{path}: pin {pin.name} has no shapes")
    return abstract


def pin_side(pin, size):
    width, height = size
    sides = set()
    for _, (x0, y0, x1, y1) in pin.shapes:
        if y0 == 0:
            sides.add("south")
        if y1 == height:
            sides.add("north")
        if x0 == 0:
            sides.add("west")
        if x1 == width:
            sides.add("east")
    if len(sides) > 1:
        return "corner"
    return sides.pop() if sides else "inside"


def edge_order(abstract):
    order = {}
    for pin in abstract.pins.values():
        side = pin_side(pin, abstract.size)
        if side in SIDES:
            shapes = [rect for _, rect in pin.shapes]
            along = min(rect[0] for rect in shapes) if side in ("south", "north") else min(rect[1] for rect in shapes)
            order.setdefault(side, []).append((along, pin.name))
    return {side: [name for _, name in sorted(pins)] for side, pins in order.items()}


def show(shapes):
    return ", ".join(f"{layer} {' '.join(str(value) for value in rect)}" for layer, rect in shapes)


def compare(new, reference):
    faults = []

    # macro and outline
    if new.macro != reference.macro:
        faults.append(f"macro {new.macro}, reference {reference.macro}")
    if new.size != reference.size:
        faults.append(f"size {new.size[0]} x {new.size[1]}, reference {reference.size[0]} x {reference.size[1]}")
    for key in sorted(set(new.attributes) | set(reference.attributes)):
        if new.attributes.get(key) != reference.attributes.get(key):
            faults.append(f"{key} '{new.attributes.get(key)}', reference '{reference.attributes.get(key)}'")

    # pin names
    missing = sorted(set(reference.pins) - set(new.pins))
    extra = sorted(set(new.pins) - set(reference.pins))
    for name in missing:
        faults.append(f"pin {name} missing")
    for name in extra:
        faults.append(f"pin {name} not in the reference")

    # each pin
    common = sorted(set(new.pins) & set(reference.pins))
    for name in common:
        new_pin = new.pins[name]
        reference_pin = reference.pins[name]
        for key in sorted(set(new_pin.attributes) | set(reference_pin.attributes)):
            if new_pin.attributes.get(key) != reference_pin.attributes.get(key):
                faults.append(f"pin {name} {key} {new_pin.attributes.get(key)}, reference {reference_pin.attributes.get(key)}")
        new_shapes = sorted(new_pin.shapes)
        reference_shapes = sorted(reference_pin.shapes)
        if new_shapes != reference_shapes:
            faults.append(f"pin {name} shapes {show(new_shapes)}, reference {show(reference_shapes)}")

    # order along each edge
    new_order = edge_order(new)
    reference_order = edge_order(reference)
    for side in SIDES:
        new_names = new_order.get(side, [])
        reference_names = reference_order.get(side, [])
        if new_names != reference_names:
            first = next((index for index, pair in enumerate(zip(new_names, reference_names)) if pair[0] != pair[1]),
                         min(len(new_names), len(reference_names)))
            faults.append(f"{side} order differs at position {first + 1}: "
                          f"{' '.join(new_names[first:first + 3])}, reference {' '.join(reference_names[first:first + 3])}")
    return faults, common, reference_order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="abstract LEF of the new partition")
    parser.add_argument("reference", help="abstract LEF that the tops were laid out with")
    options = parser.parse_args()

    try:
        reference = read_abstract(options.reference)
        new = read_abstract(options.new)
    except (AbstractError, OSError, UnicodeDecodeError) as error:
        print(f"{NAME}: FAIL cannot read the abstract: {error}")
        sys.exit(2)

    faults, common, reference_order = compare(new, reference)
    supplies = sum(1 for name in common if reference.pins[name].attributes.get("USE") in ("POWER", "GROUND"))
    print(f"{NAME}: {options.new} against {options.reference}")
    print(f"{NAME}: size {reference.size[0]} x {reference.size[1]} um, {len(common)} pins compared "
          f"({len(common) - supplies} signal, {supplies} supply) by direction, use and every rectangle")
    print(f"{NAME}: pin order " + ", ".join(f"{side} {len(reference_order.get(side, []))}" for side in SIDES))
    print(f"{NAME}: obstructions are not compared, since the new layout has wires of its own")
    for fault in faults[:30]:
        print(f"{NAME}: fault {fault}")
    if len(faults) > 30:
        print(f"{NAME}: {len(faults) - 30} more faults")
    if faults:
        print(f"{NAME}: FAIL {len(faults)} differences from the reference abstract")
        sys.exit(1)
    print(f"{NAME}: pass")


if __name__ == "__main__":
    main()
