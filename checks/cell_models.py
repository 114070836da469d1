import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def clock_gates(path):
    gates = {}
    cell = None
    pin = None
    with open_text(path) as library:
        for line in library:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            found = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", line)
            if found and cell:
                gates[cell] = {"style": found.group(1)}
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*true", line)
            if found and cell in gates and pin:
                gates[cell][found.group(1)] = pin
    return gates


def spacer_cells(path):
    cells = []
    macro = None
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\w+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*CLASS\s+CORE\s+(SPACER|WELLTAP)", line)
            if found and macro:
                cells.append(macro)
                macro = None
    return cells


def gate_model(name, gate):
    # only gates that latch the enable while the clock is low are modelled
    if not gate["style"].startswith("latch_posedge"):
        sys.exit(f"cell_models: {name} has clock gating style {gate['style']}")
    for role in ("clock", "enable", "out"):
        if role not in gate:
            sys.exit(f"cell_models: {name} has no {role} pin")
    clock = gate["clock"]
    enable = gate["enable"]
    output = gate["out"]
    test = gate.get("test")
    pins = [clock, enable] + ([test] if test else []) + [output]
    condition = f"{enable} | {test}" if test else enable
    lines = [f"module {name} ({', '.join(pins)});"]
    lines.append(f"  input {clock};")
    lines.append(f"  input {enable};")
    if test:
        lines.append(f"  input {test};")
    lines.append(f"  output {output};")
    lines.append("  reg enable_latch;")
    lines.append("  always @*")
    lines.append(f"    if (!{clock})")
    lines.append(f"      enable_latch = {condition};")
    lines.append(f"  assign {output} = {clock} & enable_latch;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    text = []
    for path in options.liberty:
        for name, gate in sorted(clock_gates(path).items()):
            text.append(gate_model(name, gate))
    for path in options.lef:
        for name in spacer_cells(path):
            text.append(f"module {name};\nendmodule\n")

    with open(options.output, "w") as output:
        output.write("\n".join(text))


if __name__ == "__main__":
    main()
