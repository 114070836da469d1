import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\(\*.*?\*\)|\S", re.S)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def tokens_of(text):
    result = []
    for token in TOKEN.findall(strip_comments(text)):
        if token.startswith("(*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        result.append(token)
    return result


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.clocks = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inside = tokens[position + 1:close]
        colon = inside.index(":")
        msb = int("".join(inside[:colon]))
        lsb = int("".join(inside[colon + 1:]))
        return (msb, lsb), close + 1
    return None, position


def split_top_level(tokens, separator=","):
    groups = []
    depth = 0
    current = []
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            groups.append(current)
            current = []
        else:
            current.append(token)
    groups.append(current)
    return groups


def parse_module(header, body_statements):
    module = Module(header[1])
    module.ports = [token for token in header[2:] if re.match(r"[A-Za-z_]", token)]
    for statement in body_statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position = 1
            while position < len(statement) and statement[position] in ("wire", "reg", "logic", "signed"):
                position += 1
            width, position = parse_range(statement, position)
            for group in split_top_level(statement[position:]):
                if not group:
                    continue
                name = group[0]
                if width:
                    module.ranges[name] = width
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        elif keyword == "always" and "@" in statement:
            edge = statement[statement.index("@") + 2:statement.index("@") + 4]
            module.clocks.append(tuple(edge))
        elif re.match(r"[A-Za-z_]", keyword) and len(statement) >= 3:
            if keyword in ("parameter", "localparam", "specify", "initial", "primitive", "table", "timeunit", "timeprecision"):
                continue
            position = 1
            if statement[position] == "#":
                depth = 0
                position += 1
                while True:
                    if statement[position] == "(":
                        depth += 1
                    elif statement[position] == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
                    position += 1
            name = statement[position]
            if position + 1 >= len(statement) or statement[position + 1] != "(":
                continue
            connections = {}
            inside = statement[position + 2:len(statement) - 1]
            for group in split_top_level(inside):
                if len(group) >= 3 and group[0] == ".":
                    pin = group[1]
                    connections[pin] = group[3:len(group) - 1]
            module.instances.append((keyword, name, connections))

    # a falling-edge register is written as a rising edge of the inverted clock
    inverted = {tuple(target): source for target, source in module.assigns}
    module.falling = any(edge == "negedge" or inverted.get((clock,)) == ["~", "CLK"] for edge, clock in module.clocks)
    return module


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        header = None
        body = []
        for statement in statements(tokens_of(text)):
            if header is None:
                if statement and statement[0] in ("module", "macromodule"):
                    header = statement
                    body = []
                continue
            if statement == ["endmodule"]:
                modules[header[1]] = parse_module(header, body)
                header = None
                continue
            body.append(statement)
    return modules


def expression_bits(tokens, module):
    bits = []
    if not tokens:
        return bits
    if tokens[0] == "{" and tokens[-1] == "}":
        for group in split_top_level(tokens[1:-1]):
            bits.extend(expression_bits(group, module))
        return bits
    constant = re.match(r"(\d*)'[sS]?([bBhHdDoO])(\S+)", tokens[0])
    if constant:
        width = int(constant.group(1) or 32)
        digits = constant.group(3).replace("_", "")
        base = constant.group(2).lower()
        if base == "b":
            text = digits.rjust(width, "0")[-width:]
        else:
            value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            text = format(value, "b").rjust(width, "0")[-width:]
        return [("const", character) for character in text]
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    selection = tokens[2:-1]
    if ":" in selection:
        colon = selection.index(":")
        msb = int("".join(selection[:colon]))
        lsb = int("".join(selection[colon + 1:]))
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    return [(name, int("".join(selection)))]


class Design:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = modules[top]
        self.cells = {}
        self.drivers = {}
        self.driver_pins = {}
        self.sinks = {}
        self.owners = {}
        self.prefixes = {}
        self.flatten(self.top, "", {})

    def cell_kind(self, cell_type):
        model = self.modules[cell_type]
        pins = set(model.ports)
        if {"SI", "SE", "CLK"} <= pins and ("QN" in pins or "Q" in pins):
            return "register"
        if "GCLK" in pins and "CLK" in pins:
            return "gate"
        if cell_type.startswith(("INV", "CKINV")):
            return "inverter"
        if cell_type.startswith(("BUF", "HB", "CKBUF")):
            return "buffer"
        if cell_type.startswith(("DFF", "DHL", "DLL", "SDF")):
            return "other register"
        return "logic"

    def connect(self, instance, pin, direction, net):
        if direction == "output":
            self.drivers[net] = (instance, pin)
            self.driver_pins.setdefault(net, []).append((instance, pin))
        else:
            self.sinks.setdefault(net, []).append((instance, pin))

    def flatten(self, module, prefix, port_map):
        self.prefixes.setdefault(module.name, []).append(prefix)

        def resolve(bit):
            if bit[0] == "const":
                return bit
            if bit in port_map:
                return port_map[bit]
            return (prefix + bit[0], bit[1])

        for number, (targets, sources) in enumerate(module.assigns):
            target_bits = expression_bits(targets, module)
            source_bits = expression_bits(sources, module)
            for index, (target, source) in enumerate(zip(target_bits, source_bits)):
                instance = f"{prefix}assign{number}.{index}"
                self.cells[instance] = ("assign", "buffer", {"A": resolve(source), "Y": resolve(target)})
                self.connect(instance, "A", "input", resolve(source))
                self.connect(instance, "Y", "output", resolve(target))

        for cell_type, name, connections in module.instances:
            # the memories are left out, since no chain or clock passes through them
            child = self.modules.get(cell_type)
            if child is None:
                continue
            if cell_type not in self.library:
                child_map = {}
                for pin, expression in connections.items():
                    pin_bits = child.bits(pin)
                    net_bits = expression_bits(expression, module)
                    if len(pin_bits) != len(net_bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(net_bits)} bits on a {len(pin_bits)}-bit port")
                    for pin_bit, net_bit in zip(pin_bits, net_bits):
                        child_map[pin_bit] = resolve(net_bit)
                self.flatten(child, f"{prefix}{name}/", child_map)
                continue
            instance = prefix + name
            pins = {}
            for pin, expression in connections.items():
                net_bits = expression_bits(expression, module)
                if len(net_bits) != 1:
                    continue
                pins[pin] = resolve(net_bits[0])
                self.connect(instance, pin, child.directions.get(pin, "input"), pins[pin])
            self.cells[instance] = (cell_type, self.cell_kind(cell_type), pins)
            self.owners[instance] = (module.name, prefix)

    def output_pin(self, instance):
        cell_type, kind, pins = self.cells[instance]
        if kind == "register":
            return "QN" if "QN" in pins else "Q"
        if kind == "gate":
            return "GCLK"
        return next(pin for pin in pins if self.direction(cell_type, pin) == "output")

    def direction(self, cell_type, pin):
        if cell_type == "assign":
            return "output" if pin == "Y" else "input"
        return self.modules[cell_type].directions.get(pin, "input")

    def clock_root(self, net):
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"clock loop at {net_name(net)}")
            seen.add(net)
            if net[0] in self.top.directions and self.top.directions[net[0]] == "input":
                return net_name(net), inverted
            if net not in self.drivers:
                raise NetlistError(f"clock net {net_name(net)} has no driver")
            instance, _ = self.drivers[net]
            cell_type, kind, pins = self.cells[instance]
            if kind == "inverter":
                inverted = not inverted
                net = pins["A"]
            elif kind == "buffer":
                net = pins["A"]
            elif kind == "gate":
                net = pins["CLK"]
            else:
                raise NetlistError(f"clock net {net_name(net)} is driven by {cell_type} {instance}")

    def next_stops(self, net):
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current[0] == "scan_out":
                stops.append(("port", current, inverted))
            for instance, pin in self.sinks.get(current, []):
                cell_type, kind, pins = self.cells[instance]
                if kind == "register" and pin == "SI":
                    stops.append(("register", instance, inverted))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = pins.get(self.output_pin(instance))
                    if output is not None:
                        pending.append((output, inverted != (kind == "inverter")))
        return stops


def net_name(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


def trace_chain(design, chain):
    net = ("scan_in", chain)
    registers = []
    inverted = False
    on_chain = set()
    while True:
        stops = design.next_stops(net)
        if len(stops) != 1:
            where = registers[-1] if registers else "scan_in[%d]" % chain
            found = ", ".join(f"{kind} {target if kind == 'register' else net_name(target)}" for kind, target, _ in stops) or "no scan input"
            raise NetlistError(f"chain {chain}: after {where} the path reaches {found}")
        kind, target, path_inverted = stops[0]
        inverted = inverted != path_inverted
        if kind == "port":
            if target != ("scan_out", chain):
                raise NetlistError(f"chain {chain} ends at {net_name(target)}")
            return registers, inverted
        if target in on_chain:
            raise NetlistError(f"chain {chain} loops at {target}")
        on_chain.add(target)
        registers.append(target)
        cell_type, _, pins = design.cells[target]
        if "QN" in pins:
            inverted = not inverted
        net = pins[design.output_pin(target)]


# spare registers
# A level that was changed in metal has a list with each output's net and the used spares marked.
SPARE_COLUMNS = ["instance", "cell", "cluster", "x_um", "y_um", "orientation", "inputs"]
USED_COLUMNS = SPARE_COLUMNS + ["output", "use"]
TIE_CELL = "TIELOx1_ASAP7_75t_R"
TIED_PINS = ("CLK", "D", "SE", "SI")


def pin_nets(field, where):
    nets = {}
    if field != "-":
        for entry in field.split(" "):
            pin, equal, net = entry.partition("=")
            if not pin or not equal or not net or pin in nets:
                raise NetlistError(f"{where}: pin '{entry}' not understood")
            nets[pin] = net
    return nets


def read_spare_list(path):
    with open(path) as source:
        lines = source.read().rstrip("\n").split("\n")
    columns = lines[1].split("\t") if len(lines) > 1 else []
    if not lines[0].startswith("#") or columns not in (SPARE_COLUMNS, USED_COLUMNS):
        raise NetlistError(f"{path} is not a spare list")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(columns) or fields[0] in rows:
            raise NetlistError(f"{path}:{number}: row not understood")
        row = {"cell": fields[1], "cluster": fields[2], "inputs": pin_nets(fields[6], f"{path}:{number}"),
               "outputs": {}, "use": "spare"}
        if columns == USED_COLUMNS:
            row["outputs"] = pin_nets(fields[7], f"{path}:{number}")
            row["use"] = fields[8]
            if row["use"] not in ("spare", "used"):
                raise NetlistError(f"{path}:{number}: use '{fields[8]}' is neither spare nor used")
        rows[fields[0]] = row
    if not rows:
        raise NetlistError(f"{path} lists no spares")
    return rows


def spare_fault(design, instance, prefix, rows):
    row = rows.get(instance[len(prefix):])
    if row is None:
        return "not listed as a spare"
    if row["use"] == "used":
        return "marked used, and a used spare register would have to be on a chain"
    cell_type, _, pins = design.cells[instance]
    if cell_type != row["cell"]:
        return f"a {cell_type}, listed as a {row['cell']}"
    cluster = row["cluster"]
    for pin in TIED_PINS:
        listed = row["inputs"].get(pin)
        net = pins.get(pin)
        if listed is None:
            return f"the list names no net for {pin}"
        if net != (prefix + listed, None):
            return f"{pin} is on {net_name(net) if net else 'no net'}, the list names {prefix}{listed}"
        if not listed.startswith(f"spare_{cluster}_"):
            return f"{pin} is on {listed}, which is no net of cluster {cluster}"
        drivers = design.driver_pins.get(net, [])
        tie = rows.get(drivers[0][0][len(prefix):]) if len(drivers) == 1 and drivers[0][1] == "L" else None
        if tie is None or tie["cell"] != TIE_CELL or tie["cluster"] != cluster \
                or design.cells[drivers[0][0]][0] != TIE_CELL:
            found = ", ".join(f"{driver}/{driver_pin}" for driver, driver_pin in drivers) or "nothing"
            return (f"{pin} net {prefix}{listed} is driven by {found}, not by the L pin of a listed {TIE_CELL} of "
                    f"cluster {cluster} alone")
    for pin, net in pins.items():
        if design.direction(cell_type, pin) == "output":
            return f"{pin} is on {net_name(net)}, not open"
    return None


def check_spares(design, spare_lists, left_out, on_chains):
    passed = 0
    failing = []
    for instance in left_out:
        module, prefix = design.owners[instance]
        rows = spare_lists.get(module)
        reason = spare_fault(design, instance, prefix, rows) if rows else "not listed as a spare"
        if reason:
            failing.append((instance, "on no chain, " + reason))
        else:
            passed += 1

    # every listed register of every instance of its module
    for module, rows in spare_lists.items():
        if module not in design.prefixes:
            raise NetlistError(f"module {module} of a spare list is not in the design")
        for name, row in rows.items():
            if row["cell"] not in design.modules:
                raise NetlistError(f"spare {name} is a {row['cell']}, which has no model")
            if design.cell_kind(row["cell"]) not in ("register", "other register"):
                continue
            for prefix in design.prefixes[module]:
                if prefix + name not in design.cells:
                    failing.append((prefix + name, "listed as a spare, not in the netlist"))
                elif prefix + name in on_chains:
                    failing.append((prefix + name, "listed as a spare, but on a chain"))
    return passed, failing


def used_fault(design, instance, row):
    if instance not in design.cells:
        return "listed as a used spare, not in the netlist"
    cell_type, _, pins = design.cells[instance]
    if cell_type != row["cell"]:
        return f"a {cell_type}, listed as a {row['cell']}"
    prefix = instance[:len(instance) - len(instance.rpartition("/")[2])]
    listed = {pin: prefix + net for pin, net in {**row["inputs"], **row["outputs"]}.items()}
    for pin in sorted(set(listed) | set(pins)):
        found = net_name(pins[pin]) if pin in pins else None
        if found != listed.get(pin):
            return f"{pin} is on {found or 'no net'}, the list names {listed.get(pin) or 'no net'}"
    return None


def check_used(design, spare_lists):
    passed = 0
    failing = []
    for module, rows in spare_lists.items():
        for name, row in rows.items():
            if row["use"] != "used":
                continue
            # used registers are judged with the other spare registers
            if design.cell_kind(row["cell"]) in ("register", "other register"):
                continue
            for prefix in design.prefixes.get(module, []):
                reason = used_fault(design, prefix + name, row)
                if reason:
                    failing.append((prefix + name, reason))
                else:
                    passed += 1
    return passed, failing


def shift_latency(edges):
    # counted in half cycles from the rising edge after which scan_in changes. scan_out is
    # sampled just before a rising edge, so falling-edge registers at the head save half a cycle
    time = 0
    for falling in edges:
        time += 1
        if (time % 2 == 1) != falling:
            time += 1
    return time // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--spares", action="append", default=[],
                        help="spare list of the top, or of another module as MODULE=FILE")
    options = parser.parse_args()

    try:
        library = read_modules(options.library)
        modules = dict(library)
        modules.update(read_modules(options.netlist))
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlist)}")
        design = Design(modules, set(library), options.top)
        spare_lists = {}
        for entry in options.spares:
            module, equal, path = entry.partition("=")
            if not equal:
                module, path = options.top, entry
            spare_lists[module] = read_spare_list(path)
        width = design.top.ranges.get("scan_in", (0, 0))
        chains = abs(width[0] - width[1]) + 1

        plusargs = [f"+chains={chains}"]
        all_on_chains = set()
        for chain in range(chains):
            registers, inverted = trace_chain(design, chain)
            all_on_chains.update(registers)
            edges = []
            clocks = set()
            for register in registers:
                cell_type, _, pins = design.cells[register]
                clock, clock_inverted = design.clock_root(pins["CLK"])
                clocks.add(clock)
                edges.append(design.modules[cell_type].falling != clock_inverted)
            if len(clocks) != 1:
                raise NetlistError(f"chain {chain} mixes clocks {' '.join(sorted(clocks))}")
            falling = sum(edges)
            latency = shift_latency(edges)
            print(f"chain {chain}: {len(registers)} registers on {clocks.pop()}, {falling} on the falling edge, "
                  f"{'inverting' if inverted else 'not inverting'}, shift latency {latency} cycles")
            plusargs.append(f"+length{chain}={len(registers)}")
            plusargs.append(f"+latency{chain}={latency}")
            plusargs.append(f"+invert{chain}={int(inverted)}")

        left_out = sorted(instance for instance, (_, kind, _) in design.cells.items()
                          if kind in ("register", "other register") and instance not in all_on_chains)
        if spare_lists:
            passed, failing = check_spares(design, spare_lists, left_out, all_on_chains)
            print(f"spares: {passed} listed spare registers off the chains, with D, SI, SE and CLK tied low "
                  "and QN open")
            if any(row["use"] == "used" for rows in spare_lists.values() for row in rows.values()):
                used, used_failing = check_used(design, spare_lists)
                print(f"spares: {used} used spares on the nets that the list gives")
                failing.extend(used_failing)
            for instance, reason in failing[:10]:
                cell_type = design.cells[instance][0] if instance in design.cells else "missing"
                print(f"not passed: {cell_type} {instance}, {reason}")
            if failing:
                total = len(left_out) + len(all_on_chains)
                raise NetlistError(f"{len(failing)} fault{'' if len(failing) == 1 else 's'} among {total} registers "
                                   "and the listed spares")
            left_out = []
        for instance in left_out[:10]:
            print(f"not on a chain: {design.cells[instance][0]} {instance}")
        if left_out:
            raise NetlistError(f"{len(left_out)} of {len(left_out) + len(all_on_chains)} registers are on no chain")
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan chains {options.top}: {error}")
        sys.exit(1)

    with open(options.plusargs, "w") as output:
        output.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
