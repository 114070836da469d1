import argparse
import re
import sys

NAME = "clock_insertion"
KINDS = ("min_clock_tree_path", "max_clock_tree_path")

# figures are written to 0.01 ps, and a change of exactly the limit must not fail on float rounding
ROUNDING = 1e-6


class ModelError(Exception):
    pass


def pin_block(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        raise ModelError(f"no pin {pin}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise ModelError(f"pin {pin} is not closed")


# every index of the rise and fall tables of both clock tree arcs
def insertion(path, pin):
    with open(path) as source:
        text = source.read()
    block = pin_block(text, pin)
    arcs = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", block, re.S):
        body = timing.group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not kind or kind.group(1) not in KINDS:
            continue
        for edge in ("cell_rise", "cell_fall"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", body)
            if not table:
                raise ModelError(f"{pin} {kind.group(1)} has no {edge} table")
            try:
                values = [float(value) for value in table.group(1).split(",")]
            except ValueError:
                raise ModelError(f"{pin} {kind.group(1)} {edge}: a value is not a number")
            arcs[(kind.group(1), edge)] = values
    missing = [f"{kind} {edge}" for kind in KINDS for edge in ("cell_rise", "cell_fall") if (kind, edge) not in arcs]
    if missing:
        raise ModelError(f"{pin}: no {', '.join(missing)}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", default="core_clk")
    parser.add_argument("--limit", type=float, default=10.0, help="allowed move of the insertion, ps")
    parser.add_argument("pairs", nargs="+", help="corner=NEW_MODEL:REFERENCE_MODEL")
    options = parser.parse_args()

    faults = []
    for pair in options.pairs:
        try:
            corner, paths = pair.split("=", 1)
            new_path, reference_path = paths.split(":", 1)
        except ValueError:
            print(f"{NAME}: FAIL cannot read the argument {pair}")
            sys.exit(2)
        try:
            new = insertion(new_path, options.pin)
            reference = insertion(reference_path, options.pin)
        except (ModelError, OSError, UnicodeDecodeError) as error:
            print(f"{NAME}: FAIL cannot read the {corner} models: {error}")
            sys.exit(2)

        worst = (0.0, 0.0, "")
        for key in sorted(reference):
            if len(new[key]) != len(reference[key]):
                faults.append(f"{corner} {key[0]} {key[1]}: {len(new[key])} values, reference {len(reference[key])}")
                continue
            for index, (value, reference_value) in enumerate(zip(new[key], reference[key])):
                delta = value - reference_value
                if abs(delta) > abs(worst[0]):
                    worst = (delta, value, f"{key[0]} {key[1]} index {index}")
                if abs(delta) > options.limit + ROUNDING:
                    faults.append(f"{corner} {key[0]} {key[1]} index {index}: {value:.2f} ps, "
                                  f"reference {reference_value:.2f} ps ({delta:+.2f})")
        first = {kind: new[(kind, "cell_rise")][0] for kind in KINDS}
        first_reference = {kind: reference[(kind, "cell_rise")][0] for kind in KINDS}
        print(f"{NAME}: {corner} {options.pin} rise insertion {first[KINDS[0]]:.2f} to {first[KINDS[1]]:.2f} ps, "
              f"reference {first_reference[KINDS[0]]:.2f} to {first_reference[KINDS[1]]:.2f} ps; "
              f"largest move {worst[0]:+.2f} ps ({worst[2]})")

    for fault in faults[:20]:
        print(f"{NAME}: fault {fault}")
    if len(faults) > 20:
        print(f"{NAME}: {len(faults) - 20} more faults")
    if faults:
        print(f"{NAME}: FAIL {len(faults)} values moved beyond {options.limit:.1f} ps")
        sys.exit(1)
    print(f"{NAME}: pass")


if __name__ == "__main__":
    main()
