import argparse
import fnmatch
import math
import re
import sys

from net_wiring import LayoutError, Vias, Words, layout_items, read_net

NAME = "spread"
SPARE_NAME = re.compile(r"spare_([a-z]+[0-9]*)_([a-z]+[0-9]*)$")
REGISTER = re.compile(r"(SDFH|SDFL|DFF|ASYNC)")
BUFFER = re.compile(r"(BUF|CKBUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
TIE_CELL = re.compile(r"TIELO")
NOT_COUNTED = re.compile(r"(TAPCELL|FILLER|DECAP)")

# least content of a cluster, by cell kind
CONTENT = (
    ("INV", re.compile(r"INVx"), 2),
    ("NAND2", re.compile(r"NAND2x"), 2),
    ("NOR2", re.compile(r"NOR2x"), 2),
    ("AOI22", re.compile(r"AOI22x"), 1),
    ("OAI22", re.compile(r"OAI22x"), 1),
    ("XOR2", re.compile(r"XOR2x"), 1),
    ("BUF of drive 4 or more", re.compile(r"BUFx([4-9]|[1-9][0-9])"), 1),
    ("HB", re.compile(r"HB[0-9]"), 2),
    ("SDFHx1_ASAP7_75t_L", re.compile(r"SDFHx1_ASAP7_75t_L$"), 2),
    ("TIELO", TIE_CELL, 1),
)

# The constraints set no fanout limit and the tie cell's Liberty no capacitance limit, so the bound
# on a tie net's loads is the project's own.
TIE_LOADS = 16
CLUSTER_SIDE = 10.0
SHARE = (0.015, 0.03)
CHAN_REACH = 15.0
TOP_REACH = 20.0
CLEARANCE = 1.0

UNITS = (
    ("axi", re.compile(r"(u_axi|u_ctl_registers|u_core_registers)\.")),
    ("loader", re.compile(r"u_loader\.")),
    ("classifier", re.compile(r"g_channel\[([0-9]+)\]\.u_classifier\.")),
    ("histogram", re.compile(r"g_channel\[([0-9]+)\]\.u_histogram\.")),
    ("decision", re.compile(r"u_bin_tracker\.herald_word")),
    ("tracker", re.compile(r"u_bin_tracker\.")),
)


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


class Library:
    def __init__(self, paths):
        self.macros = {}
        self.widths = {}
        self.vias = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        block = None
        name = None
        macro = None
        pin = None
        use = None
        layer = None
        with open(path) as source:
            for line in source:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "MACRO":
                            macro = self.macros[name] = Macro(name)
                        elif block == "VIA":
                            self.vias[name] = []
                            layer = None
                    elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        block, name = words[0], words[0]
                    continue
                if block == "MACRO" and pin is not None:
                    if words[0] == "DIRECTION":
                        macro.pins[pin] = words[1]
                    elif words[0] == "USE":
                        use = words[1]
                    elif words == ["END", pin]:
                        if use in ("POWER", "GROUND"):
                            macro.pins[pin] = "SUPPLY"
                        pin = None
                    continue
                if words == ["END", name]:
                    block = None
                elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 2:
                    self.widths[name] = float(words[1])
                elif block == "VIA" and words[0] == "LAYER":
                    layer = words[1]
                elif block == "VIA" and words[0] == "RECT":
                    values = [float(word) for word in words[-4:]]
                    self.vias[name].append((layer, values))
                elif block == "MACRO" and words[0] == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif block == "MACRO" and words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif block == "MACRO" and words[0] == "PIN":
                    pin = words[1]
                    use = None
                    # a tie cell's pin has no direction in the kit's views, and is its output
                    macro.pins[pin] = "OUTPUT" if macro.kind in ("CORE TIELOW", "CORE TIEHIGH") else None


class Cell:
    def __init__(self, name, master, place, orient, region):
        self.name = name
        self.master = master
        self.place = place
        self.orient = orient
        self.region = region
        self.box = None
        self.pins = {}

    def center(self):
        x0, y0, x1, y1 = self.box
        return ((x0 + x1) / 2, (y0 + y1) / 2)


def box_of(units, macro, place, orient):
    width, height = (round(value * units) for value in macro.size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


class Layout:
    def __init__(self, path, library, keep_wiring):
        self.path = path
        self.library = library
        self.keep_wiring = keep_wiring
        self.units = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.patterns = []
        self.rules = {}
        self.layout_vias = {}
        self.read()

    def read(self):
        sections = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GROUPS")
        for section, words in layout_items(self.path, sections):
            if section == "UNITS":
                self.units = int(words[3])
                continue
            if words[0] != "-":
                raise LayoutError(f"{self.path}: {section} item '{' '.join(words[:4])}' not understood")
            getattr(self, "read_" + section.lower())(words)
        if self.units is None or not self.cells:
            raise LayoutError(f"{self.path}: no units or no components")
        for name, group in self.patterns:
            for cell in fnmatch.filter(self.cells, name):
                self.groups[cell] = group

    def read_vias(self, words):
        name = words[1]
        rects = []
        rule = {}
        index = 2
        while words[index] != ";":
            key = words[index + 1]
            if key == "RECT":
                if words[index + 3] != "(":
                    raise LayoutError(f"{self.path}: via {name} has a rectangle that is not read")
                values = [int(word) for word in words[index + 3:index + 11] if word not in ("(", ")")]
                rects.append((words[index + 2], values))
                index += 11
            elif key == "LAYERS":
                rule["layers"] = words[index + 2:index + 5]
                index += 5
            elif key == "VIARULE":
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = (int(words[index + 2]), int(words[index + 3]))
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = tuple(int(word) for word in words[index + 2:index + 6])
                index += 6
            else:
                raise LayoutError(f"{self.path}: via {name} has '+ {key}', which is not read")
        if "CUTSIZE" in rule:
            rows, columns = rule.get("ROWCOL", (1, 1))
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", (0, 0))
            offset = rule.get("OFFSET", (0, 0, 0, 0))
            enclosure = rule["ENCLOSURE"]
            for (shift_x, shift_y), (enclose_x, enclose_y) in ((offset[0:2], enclosure[0:2]),
                                                               (offset[2:4], enclosure[2:4])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                rects.append((None, [x - width / 2 - enclose_x, y - height / 2 - enclose_y,
                                     x + width / 2 + enclose_x, y + height / 2 + enclose_y]))
        if not rects:
            raise LayoutError(f"{self.path}: via {name} has no shapes")
        self.layout_vias[name] = union(values for _, values in rects)

    def read_nondefaultrules(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    def read_regions(self, words):
        points = [(int(words[index + 1]), int(words[index + 2])) for index, word in enumerate(words) if word == "("]
        self.regions[words[1]] = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                                  for a, b in zip(points[0::2], points[1::2])]

    def read_components(self, words):
        name = words[1].replace("\\", "")
        master = self.library.macros.get(words[2])
        if master is None:
            raise LayoutError(f"{self.path}: no view of {words[2]}, the cell of {name}")
        place = orient = region = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                place = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
            elif word == "REGION" and words[index - 1] == "+":
                region = words[index + 1]
        cell = Cell(name, master, place, orient, region)
        if place is not None:
            cell.box = box_of(self.units, master, place, orient)
        self.cells[name] = cell

    def read_pins(self, words):
        net = words[1]
        shapes = []
        place = None
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] == "NET":
                net = words[index + 2]
            elif word == "+" and words[index + 1] == "LAYER":
                start = words.index("(", index)
                shapes.append([int(value) for value in words[start:start + 8] if value not in ("(", ")")])
            elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
        box = None
        if shapes and place:
            x, y, orient = place
            if orient not in ("N", "FN", "S", "FS"):
                raise LayoutError(f"{self.path}: pin {words[1]} is turned {orient}, which is not read")
            sign_x = -1 if orient in ("S", "FN") else 1
            sign_y = -1 if orient in ("S", "FS") else 1
            corners = [(x + sign_x * shape[0], y + sign_y * shape[1], x + sign_x * shape[2], y + sign_y * shape[3])
                       for shape in shapes]
            box = union((min(a, c), min(b, d), max(a, c), max(b, d)) for a, b, c, d in corners)
        self.ports[words[1].replace("\\", "")] = (net.replace("\\", ""), box)

    def read_nets(self, words):
        name = words[1].replace("\\", "")
        net = self.nets.setdefault(name, {"pins": [], "ports": [], "words": None})
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1].replace("\\", ""), words[index + 2]
            if instance == "PIN":
                net["ports"].append(pin.replace("\\", ""))
            elif instance != "*":
                net["pins"].append((instance, pin))
                cell = self.cells.get(instance)
                if cell is None:
                    raise LayoutError(f"{self.path}: net {name} reaches {instance}, which is not a component")
                cell.pins[pin] = name
            index = words.index(")", index) + 1
        if self.keep_wiring:
            net["words"] = words

    def read_specialnets(self, words):
        # explicit pins of special nets only, since a spare input tied to a rail must be seen
        name = words[1].replace("\\", "")
        index = 2
        while index < len(words) and words[index] == "(":
            instance = words[index + 1].replace("\\", "")
            if instance in self.cells:
                self.cells[instance].pins[words[index + 2]] = name
            index = words.index(")", index) + 1

    def read_groups(self, words):
        group = words[1]
        index = 2
        region = None
        members = []
        while words[index] != ";":
            if words[index] == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                index += 3
                continue
            members.append(words[index].replace("\\", ""))
            index += 1
        if region is None:
            raise LayoutError(f"{self.path}: group {group} has no region")
        for member in members:
            if "*" in member or "?" in member:
                self.patterns.append((member, region))
            else:
                self.groups[member] = region

    def region_of(self, cell):
        return self.groups.get(cell.name, cell.region)

    # nets reached through some kinds of cell
    def follow(self, start, through, stop):
        reached = set()
        stops = []
        pending = [start]
        while pending:
            name = pending.pop()
            if name in reached:
                continue
            reached.add(name)
            for instance, pin in self.nets.get(name, {"pins": []})["pins"]:
                cell = self.cells[instance]
                if stop(cell, pin):
                    stops.append(cell)
                elif through(cell, pin):
                    for output in cell.master.outputs():
                        if output in cell.pins:
                            pending.append(cell.pins[output])
        return reached, stops

    # boxes of the routed shapes of some nets
    def wire_boxes(self, names):
        wanted = set(names)
        vias = Vias([])
        boxes = []
        for name in wanted:
            words = self.nets.get(name, {}).get("words")
            if not words:
                continue
            net = read_net(Words(words, f"{self.path}: net {name}"), False, vias)
            rule = self.rules.get(net.rule, {}) if net.rule else {}
            for shape in net.shapes:
                boxes.append(self.shape_box(shape, rule, name))
        return boxes

    def shape_box(self, shape, rule, net):
        kind = shape[0]
        if kind == "wire":
            _, layer, width, _, _, taper, _, start, end = shape
            if width is None:
                width = rule.get(layer) if rule and taper is None else None
                if width is None:
                    if layer not in self.library.widths:
                        raise LayoutError(f"{self.path}: net {net} is routed on {layer}, which has no width")
                    width = round(self.library.widths[layer] * self.units)
            half = width / 2
            reach = [half if end_point[2] is None else max(half, end_point[2]) for end_point in (start, end)]
            return (min(start[0], end[0]) - max(reach), min(start[1], end[1]) - max(reach),
                    max(start[0], end[0]) + max(reach), max(start[1], end[1]) + max(reach))
        if kind == "via":
            _, name, x, y, orient, _, array, _ = shape
            if name in self.layout_vias:
                box = self.layout_vias[name]
            elif name in self.library.vias and self.library.vias[name]:
                box = union([round(value * self.units) for value in values] for _, values in self.library.vias[name])
            else:
                raise LayoutError(f"{self.path}: net {net} uses via {name}, which is defined nowhere")
            reach = max(abs(value) for value in box)
            columns, rows, step_x, step_y = array or (1, 1, 0, 0)
            return (x - reach, y - reach, x + reach + (columns - 1) * step_x, y + reach + (rows - 1) * step_y)
        if kind == "rect":
            return shape[5:9]
        if kind == "polygon":
            points = shape[4]
            return (min(p[0] for p in points), min(p[1] for p in points),
                    max(p[0] for p in points), max(p[1] for p in points))
        return None


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def nearest_cluster(point, clusters):
    best = (math.inf, None)
    for name, cells in clusters.items():
        for cell in cells:
            reach = distance(point, cell.center())
            if reach < best[0]:
                best = (reach, name)
    return best


def check_clusters(layout, clusters, faults):
    um = layout.units

    # content
    for name, cells in sorted(clusters.items()):
        masters = [cell.master.name for cell in cells]
        for kind, pattern, least in CONTENT:
            found = sum(1 for master in masters if pattern.match(master))
            if found < least:
                faults.append(f"cluster {name} has {found} {kind}, at least {least} are needed")

    # ties and open outputs
    for name, cells in sorted(clusters.items()):
        ties = {}
        for cell in cells:
            for pin in cell.master.inputs():
                net = cell.pins.get(pin)
                if net is None:
                    faults.append(f"input {pin} of {cell.name} is unconnected")
                elif not net.startswith(f"spare_{name}_"):
                    faults.append(f"input {pin} of {cell.name} is on {net}, not on a net of cluster {name}")
                else:
                    ties[net] = ties.get(net, 0) + 1
            for pin in cell.master.pins:
                if cell.master.pins[pin] is None:
                    raise LayoutError(f"pin {pin} of {cell.master.name} has no direction")
            if not TIE_CELL.match(cell.master.name):
                for pin in cell.master.outputs():
                    if pin in cell.pins:
                        faults.append(f"output {pin} of {cell.name} is on {cell.pins[pin]}, not open")
        for net in sorted(ties):
            record = layout.nets.get(net, {"pins": [], "ports": []})
            drivers = [(instance, pin) for instance, pin in record["pins"]
                       if layout.cells[instance].master.pins.get(pin) in ("OUTPUT", "INOUT")]
            loads = [(instance, pin) for instance, pin in record["pins"] if (instance, pin) not in drivers]
            if record["ports"] or len(drivers) != 1 or not TIE_CELL.match(layout.cells[drivers[0][0]].master.name) \
                    or layout.cells[drivers[0][0]] not in cells:
                found = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
                faults.append(f"tie net {net} is driven by {found}, not by one tie cell of cluster {name}")
            outside = [instance for instance, _ in loads if layout.cells[instance] not in cells]
            if outside:
                faults.append(f"tie net {net} reaches {outside[0]}, outside cluster {name}")
            if len(loads) > TIE_LOADS:
                faults.append(f"tie net {net} has {len(loads)} loads, over {TIE_LOADS}")

    # extent
    for name, cells in sorted(clusters.items()):
        x0, y0, x1, y1 = union(cell.box for cell in cells)
        if max(x1 - x0, y1 - y0) > CLUSTER_SIDE * um:
            faults.append(f"cluster {name} spans {(x1 - x0) / um:.2f} by {(y1 - y0) / um:.2f} um, over "
                          f"{CLUSTER_SIDE:.0f} um")
        print(f"{NAME}: cluster {name} at ({(x0 + x1) / 2 / um:.2f}, {(y0 + y1) / 2 / um:.2f}) um, {len(cells)} cells "
              f"in {(x1 - x0) / um:.2f} by {(y1 - y0) / um:.2f} um")


def check_share(layout, spares, faults):
    standard = [cell for cell in layout.cells.values()
                if cell.master.kind and cell.master.kind.startswith("CORE") and not NOT_COUNTED.match(cell.master.name)]
    ties = sum(1 for cell in spares if TIE_CELL.match(cell.master.name))
    shares = ((len(spares), len(standard), "with tie cells"),
              (len(spares) - ties, len(standard) - ties, "without tie cells"))
    for count, total, label in shares:
        share = count / total if total else 0.0
        print(f"{NAME}: {count} spare cells in {total} standard cells, {100 * share:.2f}%, {label}")
        if not SHARE[0] <= share <= SHARE[1]:
            faults.append(f"spare share {100 * share:.2f}% {label} is outside {100 * SHARE[0]:.1f}% to "
                          f"{100 * SHARE[1]:.0f}%")


def check_reach(layout, registers, clusters, reach, faults):
    um = layout.units
    worst = (-1.0, None, None)
    far = []
    for cell in registers:
        found, cluster = nearest_cluster(cell.center(), clusters)
        if found > worst[0]:
            worst = (found, cell.name, cluster)
        if found > reach * um:
            far.append((found, cell.name, cluster))
    if worst[1] is None:
        raise LayoutError("no registers found")
    print(f"{NAME}: {len(registers)} registers, the farthest {worst[1]} at {worst[0] / um:.2f} um from "
          f"cluster {worst[2]}")
    for found, name, cluster in sorted(far, reverse=True)[:10]:
        faults.append(f"register {name} is {found / um:.2f} um from the nearest cluster, {cluster}, "
                      f"over {reach:.0f} um")
    if len(far) > 10:
        faults.append(f"{len(far)} registers are over {reach:.0f} um from a cluster")


def check_chan(layout, spares, clusters, faults):
    um = layout.units

    # core_clk registers, through buffers, inverters and clock gates
    def passes(cell, pin):
        master = cell.master.name
        if CLOCK_GATE.match(master):
            return pin == "CLK"
        return bool(BUFFER.match(master) or INVERTER.match(master)) and cell.master.pins.get(pin) == "INPUT"

    def clock_pin(cell, pin):
        return REGISTER.match(cell.master.name) is not None and pin == "CLK"

    for port in ("core_clk", "fclk"):
        if port not in layout.ports:
            raise LayoutError(f"{layout.path}: no port {port}")
    _, registers = layout.follow(layout.ports["core_clk"][0], passes, clock_pin)
    registers = [cell for cell in registers if not cell.name.startswith("spare_")]
    check_reach(layout, registers, clusters, CHAN_REACH, faults)

    # fclk tree, with the clock gates' output nets
    fclk_nets, _ = layout.follow(layout.ports["fclk"][0], passes, clock_pin)

    # capture registers, on each lane pin's net or behind its one delay cell
    lane_nets = set()
    boxes = []
    captures = []
    for port, (net, pin_box) in sorted(layout.ports.items()):
        if not port.startswith("adc_"):
            continue
        lane_nets.add(net)
        cells = []
        for instance, pin in layout.nets.get(net, {"pins": []})["pins"]:
            cell = layout.cells[instance]
            if REGISTER.match(cell.master.name) and pin == "D":
                cells.append(cell)
            elif BUFFER.match(cell.master.name) and cell.master.pins.get(pin) == "INPUT":
                cells.append(cell)
                for output in cell.master.outputs():
                    delayed = cell.pins.get(output)
                    if delayed is None:
                        continue
                    lane_nets.add(delayed)
                    for behind, behind_pin in layout.nets[delayed]["pins"]:
                        if REGISTER.match(layout.cells[behind].master.name) and behind_pin == "D":
                            cells.append(layout.cells[behind])
        registers = [cell for cell in cells if REGISTER.match(cell.master.name)]
        if not registers or pin_box is None:
            faults.append(f"lane pin {port} has no capture register or no shape")
            continue
        captures.extend(registers)
        boxes.append((port, union([pin_box] + [cell.box for cell in cells])))
    if not captures:
        raise LayoutError(f"{layout.path}: no capture registers")
    capture_top = max(cell.box[3] for cell in captures)
    print(f"{NAME}: {len(captures)} capture registers of {len(boxes)} lane pins, capture rows up to "
          f"{capture_top / um:.3f} um")

    # spares clear of the lanes and the fclk tree
    shapes = layout.wire_boxes(fclk_nets | lane_nets)
    print(f"{NAME}: {len(shapes)} routed shapes of {len(fclk_nets)} fclk nets and {len(lane_nets)} lane nets")
    margin = round(CLEARANCE * um)
    for cell in spares:
        if cell.box[1] < capture_top:
            faults.append(f"{cell.name} lies below the top of the capture rows")
        for port, box in boxes:
            if overlaps(cell.box, box):
                faults.append(f"{cell.name} lies between lane pin {port} and its capture registers")
                break
        for shape in shapes:
            if shape and overlaps(cell.box, grown(shape, margin)):
                faults.append(f"{cell.name} lies within {CLEARANCE} um of an fclk or lane wire at "
                              f"({shape[0] / um:.3f}, {shape[1] / um:.3f}) um")
                break


def unit_of(name):
    for unit, pattern in UNITS:
        match = pattern.match(name)
        if match:
            if unit == "tracker" and name.startswith("u_bin_tracker.herald_word"):
                continue
            return unit + (match.group(1) if match.groups() and unit in ("classifier", "histogram") else "")
    return None


def check_top(layout, spares, clusters, faults):
    um = layout.units
    registers = [cell for cell in layout.cells.values()
                 if REGISTER.match(cell.master.name) and not cell.name.startswith("spare_") and cell.box]
    check_reach(layout, registers, clusters, TOP_REACH, faults)

    # every spare cell in a region is of its group, and none outside one
    for cell in spares:
        inside = [name for name, boxes in layout.regions.items() if any(overlaps(cell.box, box) for box in boxes)]
        member = layout.region_of(cell)
        if inside and member not in inside:
            faults.append(f"{cell.name} lies in region {inside[0]} but is not of its group")
        elif member and not inside:
            faults.append(f"{cell.name} is of the group of region {member} but lies outside it")
        elif member and not any(box[0] <= cell.box[0] and box[1] <= cell.box[1] and cell.box[2] <= box[2]
                                and cell.box[3] <= box[3] for box in layout.regions.get(member, [])):
            faults.append(f"{cell.name} is of the group of region {member} but not wholly inside it")

    # a cluster in each unit's own area
    units = {}
    for cell in registers:
        unit = unit_of(cell.name)
        if unit:
            units.setdefault(unit, []).append(cell)
    expected = ["axi", "loader", "tracker", "decision"] + [f"{kind}{index}" for kind in ("classifier", "histogram")
                                                           for index in range(4)]
    for unit in expected:
        if unit not in units:
            faults.append(f"unit {unit} has no registers")
            continue
        centers = [cell.center() for cell in units[unit]]
        area = (min(x for x, _ in centers), min(y for _, y in centers),
                max(x for x, _ in centers), max(y for _, y in centers))
        regions = {}
        for cell in units[unit]:
            regions[layout.region_of(cell)] = regions.get(layout.region_of(cell), 0) + 1
        region = max(regions, key=regions.get)
        if 2 * regions[region] <= len(units[unit]):
            region = None
        found = []
        for name, cells in sorted(clusters.items()):
            x0, y0, x1, y1 = union(cell.box for cell in cells)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not (area[0] <= x <= area[2] and area[1] <= y <= area[3]):
                continue
            if region and any(layout.region_of(cell) != region for cell in cells):
                continue
            found.append(name)
        where = f"({area[0] / um:.2f}, {area[1] / um:.2f}) to ({area[2] / um:.2f}, {area[3] / um:.2f}) um"
        in_region = f" in region {region}" if region else ""
        if not found:
            faults.append(f"unit {unit}{in_region} has no cluster in its area {where}")
        else:
            print(f"{NAME}: unit {unit}{in_region}, {len(units[unit])} registers in {where}, clusters "
                  f"{' '.join(found)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--level", choices=("chan", "top"), required=True)
    options = parser.parse_args()

    faults = []
    try:
        library = Library(options.lefs)
        layout = Layout(options.layout, library, options.level == "chan")
        spares = []
        clusters = {}
        for cell in layout.cells.values():
            if not cell.name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(cell.name)
            if not match:
                faults.append(f"{cell.name} is not named spare_<cluster>_<role>")
                continue
            if cell.box is None:
                faults.append(f"{cell.name} is not placed")
                continue
            spares.append(cell)
            clusters.setdefault(match.group(1), []).append(cell)
        if not clusters:
            raise LayoutError(f"{options.layout}: no spare cells")
        print(f"{NAME}: {len(spares)} spare cells in {len(clusters)} clusters")
        check_clusters(layout, clusters, faults)
        check_share(layout, spares, faults)
        if options.level == "chan":
            check_chan(layout, spares, clusters, faults)
        else:
            check_top(layout, spares, clusters, faults)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"{NAME}: FAIL {error!r}" if isinstance(error, KeyError) else f"{NAME}: FAIL {error}")
        sys.exit(1)

    for fault in faults[:30]:
        print(f"{NAME}: {fault}")
    if faults:
        print(f"{NAME}: FAIL {len(faults)} misses")
        sys.exit(1)
    print(f"{NAME}: pass")


if __name__ == "__main__":
    main()
