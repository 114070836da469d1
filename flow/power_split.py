#!/usr/bin/env python3
# cells that keep their unit in their name are registers and clock gates; the clock tree, the
# logic and repair buffers of a flat netlist go under "no unit"
import argparse
import csv
import json
import re
import sys


def kind_of(instance, cell):
    if cell.startswith(("fakeram", "pnrc_chan")):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(S?DF|DHL|DLL|ASYNC)", cell):
        return "register"
    if instance.startswith(("clkbuf_", "clkload", "clock_", "control_", "lane_delay")) or "_delay_" in instance:
        return "clock tree"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP", "TIE")):
        return "fill and ties"
    return "combinational"


def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    return "no unit"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    if "power_mw" not in figures:
        sys.exit("power_split: no power_mw in " + args.report)

    units = {}
    kinds = {}
    total = 0.0
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            power = float(row["total_w"]) * 1e3
            unit = unit_of(row["instance"])
            kind = kind_of(row["instance"], row["cell"])
            units.setdefault(unit, {}).setdefault(kind, 0.0)
            units[unit][kind] += power
            kinds[kind] = kinds.get(kind, 0.0) + power
            total += power

    columns = [kind for kind in ("register", "clock gate", "clock tree", "combinational", "macro") if kind in kinds]
    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for kind in columns:
        print(f"     - {kind} (mW)")
    print("     - total (mW)")
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        if sum(units[unit].values()) < 0.0005:
            continue
        print(f"   * - {unit}")
        for kind in columns:
            print(f"     - {units[unit].get(kind, 0.0):.3f}")
        print(f"     - {sum(units[unit].values()):.3f}")
    print("   * - all instances")
    for kind in columns:
        print(f"     - {kinds[kind]:.3f}")
    print(f"     - {total:.3f}")
    print()
    rest = figures["power_mw"] - total
    if rest > 0.0005:
        print(f"power_mw less the instances: {rest:.3f} mW (hardened blocks' own runs and the stated macro power)")
    names = ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
             "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw")
    print("sign-off figures: " + ", ".join(f"{name} {figures[name]:.3f}" for name in names if name in figures))


if __name__ == "__main__":
    main()
