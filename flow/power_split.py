#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}
INPUT_PIN = re.compile(r"([A-E][0-9]?|CI|CLK|SE|SI|ENA|RESETN|SETN)$")
REGISTER = re.compile(r"(ASYNC_)?(S?DF|D[HL]L)")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP", "TIE")
BUFFER = ("BUF", "HB", "INV")
CONNECTION = r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)"


def fail(message):
    sys.exit("power_split: " + message)


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.match(r"\s*module\s+(\w+)", text)
    if not module or "endmodule" not in text:
        fail(f"{path}: no complete module")
    ports = {}
    cells = {}
    pins = {}
    for statement in text[module.end():text.rindex("endmodule")].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)", statement)
        if declaration:
            direction, bus, high, low, name = declaration.groups()
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if bus else [None]
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if not instance or re.sub(CONNECTION + r"|[\s,]", "", instance.group(3)):
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, body = instance.groups()
        cells[name.lstrip("\\")] = cell
        pins[name.lstrip("\\")] = {pin: net.lstrip("\\") for pin, net in re.findall(CONNECTION, body) if net}
    return module.group(1), ports, cells, pins


def read_instances(path):
    cells = {}
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, 2):
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{path} line {line}: cannot parse {row}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path} line {line}: total_w is not the sum of its parts")
            if row[0] in cells:
                fail(f"{path} line {line}: second row for {row[0]}")
            cells[row[0]] = row[1]
            power[row[0]] = total * 1e3
    return cells, power


def read_activity(path):
    activity = {}
    applying = False
    for line, text in enumerate(open(path), 1):
        entry = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\n?', text)
        if applying:
            continue
        if text.startswith("foreach {objects setter}"):
            applying = True
            continue
        try:
            activity[re.sub(r"\\(.)", r"\1", entry.group(1))] = (float(entry.group(2)), float(entry.group(3)))
        except (AttributeError, ValueError):
            fail(f"{path} line {line}: cannot parse {text.strip()}")
    if not applying:
        fail(f"{path}: ends before the lines that apply the activity")
    return activity


def register_name(instance):
    name = re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


def table(caption, header, rows):
    print(f".. list-table:: {caption}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value:.3f}" if isinstance(value, float) else f"     - {value}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", help="sign-off folder of the partition")
    parser.add_argument("--netlist", help="instead of layout/final.v in the sign-off folder")
    parser.add_argument("--instances", help="instead of power/instances.tsv")
    parser.add_argument("--activity", help="instead of activity/activity.tcl")
    parser.add_argument("--report", help="instead of report.json")
    args = parser.parse_args()
    folder = args.signoff or ""
    paths = {
        "instances": args.instances or os.path.join(folder, "power", "instances.tsv"),
        "activity": args.activity or os.path.join(folder, "activity", "activity.tcl"),
        "netlist": args.netlist or os.path.join(folder, "layout", "final.v"),
        "report": args.report or os.path.join(folder, "report.json"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    top, ports, cells, pins = read_netlist(paths["netlist"])
    power_cells, power = read_instances(paths["instances"])
    activity = read_activity(paths["activity"])
    figures = json.load(open(paths["report"])).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {paths['report']}")

    # same cells on both sides
    for name, cell in cells.items():
        if power_cells.get(name) != cell:
            fail(f"netlist instance {name} ({cell}) has no power row of that cell")
    for name, cell in power_cells.items():
        if name not in cells and not cell.startswith(PHYSICAL):
            fail(f"power row {name} ({cell}) is not in the netlist")

    # drivers and loads
    driver = {net: (None, net) for net, direction in ports.items() if direction == "input"}
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            elif INPUT_PIN.match(pin):
                loads[net].append((name, pin))
            else:
                fail(f"cannot tell the direction of pin {pin} of {name} ({cells[name]})")

    def outputs(name):
        return [net for pin, net in pins[name].items() if pin in OUTPUT_PINS]

    def unit_of(name):
        return name.split(".")[0] if name.startswith("u_") and "." in name else top

    # kinds by cell
    kinds = {name: "fill, taps and ties" for name in power_cells if name not in cells}
    for name, cell in cells.items():
        if REGISTER.match(cell):
            kinds[name] = "register"
        elif cell.startswith("ICG"):
            kinds[name] = "clock gate"
        elif cell.startswith(PHYSICAL):
            kinds[name] = "fill, taps and ties"
        elif name.startswith("lane_delay"):
            kinds[name] = "lane delay"

    # clock networks from the clock ports
    clock_nets = set()
    branch_of = {}
    for clock in ("core_clk", "fclk"):
        if clock not in ports:
            fail(f"no clock port {clock}")
        stack = [(clock, f"{clock} ungated")]
        while stack:
            net, branch = stack.pop()
            clock_nets.add(net)
            for name, pin in loads[net]:
                if kinds.get(name) == "register" and pin == "CLK":
                    branch_of[name] = branch
                elif kinds.get(name) == "clock gate" and pin == "CLK":
                    branch_of[name] = f"{clock} through {name}"
                    stack += [(output, branch_of[name]) for output in outputs(name)]
                elif name not in kinds and cells[name].startswith(BUFFER):
                    kinds[name] = "clock tree"
                    branch_of[name] = branch
                    stack += [(output, branch) for output in outputs(name)]
                else:
                    fail(f"clock {clock} reaches pin {pin} of {name} ({cells[name]})")
    for name, cell in cells.items():
        kinds.setdefault(name, "logic")
        if name.startswith(("clkbuf", "clkload")) and kinds[name] != "clock tree":
            fail(f"{name} ({cell}) is named as a clock buffer but is in no clock network")
        if kinds[name] in ("register", "clock gate") and name not in branch_of:
            fail(f"{name} ({cell}) gets no clock from core_clk or fclk")

    # register clock pins below each clock cell
    sinks = {}

    def count_sinks(name):
        if name not in sinks:
            counts = defaultdict(int)
            for net in outputs(name):
                for load, pin in loads[net]:
                    if kinds[load] == "register":
                        counts[(branch_of[load], register_name(load))] += 1
                    else:
                        for key, count in count_sinks(load).items():
                            counts[key] += count
            sinks[name] = counts
        return sinks[name]

    # shares in mW by kind, branch and register
    shares = defaultdict(float)
    for name, kind in kinds.items():
        if kind == "register":
            shares[(kind, branch_of[name], register_name(name))] += power[name]
        elif kind == "fill, taps and ties":
            shares[(kind, "", kind)] += power[name]
        elif kind in ("clock tree", "clock gate"):
            # a clock cell with no register below it, such as a dummy load, is shared as its driver is
            upstream = name
            while not count_sinks(upstream):
                upstream = driver[pins[upstream].get("A", pins[upstream].get("CLK"))][0]
                if upstream is None:
                    fail(f"clock cell {name} has no register below it or below its drivers")
            everything = sum(count_sinks(upstream).values())
            for (branch, group), count in count_sinks(upstream).items():
                shares[("clock tree", branch, group)] += power[name] * count / everything

    # endpoint pins as bits, functional and scan by register
    groups = defaultdict(lambda: [0, 0])
    bit = {}
    for name, kind in kinds.items():
        if kind in ("register", "clock gate"):
            for pin in ("D", "ENA", "SE", "SI"):
                if pin in pins[name]:
                    bit[(name, pin)] = 1 << len(bit)
                    groups[register_name(name)][pin in ("SE", "SI")] |= bit[(name, pin)]
    for port, direction in ports.items():
        if direction == "output":
            bit[(None, port)] = 1 << len(bit)
            groups[f"{top} outputs"][0] |= bit[(None, port)]

    # endpoints first reached from each logic cell
    traced = {name for name, kind in kinds.items() if kind in ("logic", "lane delay")}
    reach = {}
    active = set()
    for start in traced:
        stack = [start]
        while stack:
            name = stack[-1]
            if name in reach:
                stack.pop()
                continue
            if name not in active:
                active.add(name)
                for net in outputs(name):
                    for load, _ in loads[net]:
                        if load in active:
                            fail(f"combinational loop through {name} and {load}")
                        if load in traced and load not in reach:
                            stack.append(load)
                continue
            bits = 0
            for net in outputs(name):
                bits |= bit.get((None, net), 0)
                for load, pin in loads[net]:
                    if load in traced:
                        bits |= reach[load]
                    elif (load, pin) in bit:
                        bits |= bit[(load, pin)]
                    else:
                        fail(f"{name} drives pin {pin} of {load} ({cells[load]})")
            reach[name] = bits
            active.discard(name)
            stack.pop()

    # split by the count of pins reached in each register, functional pins first
    reach_group = {}
    reach_counts = {}
    for name, bits in reach.items():
        kind, branch = ("clock tree", "lane delay") if kinds[name] == "lane delay" else ("logic", "function")
        for scan in (0, 1):
            counts = {group: (bits & masks[scan]).bit_count() for group, masks in groups.items()}
            counts = {group: count for group, count in counts.items() if count}
            if counts:
                break
        if not counts:
            counts = {"no endpoint": 1}
        if scan and kind == "logic":
            branch = "scan"
        everything = sum(counts.values())
        for group, count in counts.items():
            shares[(kind, branch, group)] += power[name] * count / everything
        reach_group[name] = max(counts, key=counts.get)
        reach_counts[name] = counts

    # a clock gate's enable belongs to the unit of the registers behind it
    owner = {}
    for name, kind in kinds.items():
        if kind == "clock gate" and count_sinks(name):
            behind = defaultdict(int)
            for (_, group), count in count_sinks(name).items():
                behind[unit_of(group)] += count
            owner[register_name(name)] = max(behind, key=behind.get)

    def group_unit(group):
        if group in ("no endpoint", "fill, taps and ties"):
            return group
        return owner.get(group, unit_of(group))

    def summed(kind, key):
        result = defaultdict(float)
        for (share_kind, branch, group), value in shares.items():
            if share_kind == kind:
                result[key(branch, group)] += value
        return result

    print(f".. generated by flow/power_split.py from {paths['instances']}, {paths['activity']},")
    print(f"   {paths['netlist']} and {paths['report']}")
    print()

    # by unit and kind
    columns = ("register", "clock tree", "logic", "fill, taps and ties")
    by_unit = {kind: summed(kind, lambda branch, group: group_unit(group)) for kind in columns}
    units = {unit for kind in columns for unit in by_unit[kind]}
    units = sorted(units, key=lambda unit: -sum(by_unit[kind][unit] for kind in columns))
    rows = []
    for unit in units:
        values = [by_unit[kind][unit] for kind in columns]
        rows.append([f"{top} (own registers and ports)" if unit == top else unit] + values + [sum(values)])
    totals = [sum(row[number] for row in rows) for number in range(1, len(columns) + 2)]
    table(f"{top} by unit and kind (mW)", ["Unit", "Registers", "Clock tree", "Logic", "Fill, taps and ties", "Total"],
          rows + [["all instances"] + totals])
    groups_text = ", ".join(f"{name} {figures.get(name + '_power_mw', 0.0):.3f}"
                            for name in ("sequential", "clock", "combinational"))
    print(f"Sign-off gives {figures['power_mw']:.3f} mW ({groups_text}). "
          "It counts the lane delay cells as combinational, and this split counts them with the clock tree. "
          "The clock tree of a unit is its share of every branch by sink count.")
    if "u_binning" not in units:
        print(f"The logic of u_binning stands under {top}, because u_binning has no register of its own.")
    print()

    # registers by name
    flops = defaultdict(int)
    for name, kind in kinds.items():
        if kind == "register":
            flops[register_name(name)] += 1
    register_power = summed("register", lambda branch, group: group)
    order = sorted(register_power, key=lambda group: (units.index(group_unit(group)), -register_power[group]))
    table(f"{top} registers by RTL name", ["Unit", "Register", "Flops", "mW", "uW per flop"],
          [[group_unit(group), group, flops[group], register_power[group], 1e3 * register_power[group] / flops[group]]
           for group in order])

    # clock tree by branch
    branch_power = summed("clock tree", lambda branch, group: branch)
    branch_sinks = defaultdict(lambda: defaultdict(int))
    branch_cells = defaultdict(int)
    for name, kind in kinds.items():
        if kind == "register":
            branch_sinks[branch_of[name]][register_name(name)] += 1
        elif kind == "lane delay":
            branch_cells[kind] += 1
            for group, count in reach_counts[name].items():
                branch_sinks[kind][group] += count
        elif kind in ("clock tree", "clock gate"):
            for branch in {branch for branch, _ in count_sinks(name)} or {branch_of[name]}:
                branch_cells[branch] += 1
    rows = []
    for branch in sorted(branch_power, key=lambda branch: -branch_power[branch]):
        listed = branch_sinks[branch]
        if len(listed) > 4:
            listed = defaultdict(int)
            for group, count in branch_sinks[branch].items():
                listed[group_unit(group)] += count
        text = ", ".join(f"{group} ({count})" for group, count in sorted(listed.items(), key=lambda item: -item[1]))
        rows.append([branch, text, sum(listed.values()), branch_cells[branch], branch_power[branch]])
    table(f"{top} clock tree by branch", ["Branch", "Sinks", "Sink count", "Cells", "mW"], rows)
    by_clock = defaultdict(float)
    for branch, value in branch_power.items():
        by_clock[branch.split()[0]] += value
    print(f"All core_clk branches take {by_clock['core_clk']:.3f} mW and all fclk branches {by_clock['fclk']:.3f} mW. "
          "A clock buffer that feeds several branches is shared between them by the count of register clock pins "
          "that each has below it, and it counts among the cells of each. A clock gate belongs to its own branch. "
          "The lane delay cells are on the data path from adc_data to the capture registers, "
          "and their sinks are D pins.")
    print()

    # logic by unit and by register
    logic = summed("logic", lambda branch, group: (group_unit(group), branch))
    logic_cells = defaultdict(int)
    for name, kind in kinds.items():
        if kind == "logic":
            logic_cells[group_unit(reach_group[name])] += 1
    rows = [[unit, logic_cells[unit], logic[(unit, "function")], logic[(unit, "scan")]]
            for unit in {unit for unit, _ in logic}]
    rows = sorted([row + [row[2] + row[3]] for row in rows], key=lambda row: -row[4])
    table(f"{top} logic by the unit that it reaches first",
          ["Unit", "Cells", "Function (mW)", "Scan only (mW)", "Total (mW)"], rows)
    logic_registers = summed("logic", lambda branch, group: group)
    table(f"{top} logic by the register that it reaches first, largest 15", ["Unit", "Register", "mW"],
          [[group_unit(group), group, logic_registers[group]]
           for group in sorted(logic_registers, key=logic_registers.get, reverse=True)[:15]])
    origin = defaultdict(float)
    for name, kind in kinds.items():
        if kind == "logic":
            source = "hold" if name.startswith("hold") else "synthesis" if re.fullmatch(r"_\d+_", name) else "repair"
            origin[source] += power[name]
    print("Each logic cell is traced forward through logic to the first register D pins, clock gate enables and "
          "output ports, and its power is shared by the count of those pins that it reaches in each register. A cell "
          "that reaches only scan inputs counts as scan only. The cell count names each cell once, under the unit "
          f"that it reaches most. Cells from synthesis take {origin['synthesis']:.3f} mW, "
          f"hold buffers {origin['hold']:.3f} mW and other repair and port buffers {origin['repair']:.3f} mW.")
    print()

    # nets that toggle most
    rows = []
    for net, (name, pin) in driver.items():
        if net in clock_nets or (name and kinds[name] in ("clock tree", "clock gate")):
            continue
        key = f"{name}.{pin}" if name else net
        if key not in activity:
            fail(f"no activity for {key}, the driver of net {net}")
        first = name or (loads[net][0][0] if loads[net] else None)
        unit = group_unit(reach_group[first]) if first in reach_group else unit_of(first or top)
        source = f"{name} ({cells[name]})" if name else "input port"
        rows.append((activity[key][0], activity[key][1], net, source, unit, len(loads[net])))
    rows.sort(key=lambda row: -row[0])
    table(f"{top} nets that toggle most, clock nets left out",
          ["Net", "Toggles per ns", "Duty", "Driver", "Unit", "Loads"],
          [[net, f"{rate / 1e9:.3f}", f"{duty:.3f}", source, unit, count]
           for rate, duty, net, source, unit, count in rows[:20]])

    # totals against the instances and sign-off
    instance_total = sum(power.values())
    parts = {"registers": sum(register_power.values()), "clock tree": sum(branch_power.values()),
             "logic": sum(logic.values()), "fill, taps and ties": totals[3]}
    for name, value in zip(("registers", "clock tree", "logic"), totals):
        if abs(parts[name] - value) > 0.005 * instance_total:
            fail(f"the {name} table sums to {parts[name]:.4f} mW against {value:.4f} mW by unit")
    if max(abs(sum(parts.values()) - instance_total), abs(totals[4] - instance_total)) > 0.005 * instance_total:
        fail(f"the tables sum to {totals[4]:.4f} mW but the instances to {instance_total:.4f} mW")
    print(f"Total {totals[4]:.3f} mW over {len(power)} instances, {totals[4] - instance_total:+.4f} mW from their sum "
          f"and {totals[4] - figures['power_mw']:+.4f} mW from sign-off's {figures['power_mw']:.3f} mW.")


if __name__ == "__main__":
    main()
