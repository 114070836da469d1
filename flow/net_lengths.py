"""Wire length by layer of some nets of a routed DEF, for the run records."""

import argparse
import sys


def routed_nets(path, wanted):
    """Yields name, pin count and {layer: length in DEF units} of every wanted net."""
    inside = False
    words = []
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return
            if not inside:
                continue
            words.extend(line.split())
            if not words or words[-1] != ";":
                continue
            if words[0] == "-" and words[1] in wanted:
                yield words[1], *measure(words)
            words = []
    raise SystemExit(f"lengths: {path} has no NETS section")


def measure(words):
    lengths = {}
    pins = 0
    layer = None
    points = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            points = []
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
            continue
        if word == "(":
            close = words.index(")", index)
            if layer is None:
                pins += 1
            else:
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if points:
                    lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                points.append(point)
            index = close + 1
            continue
        index += 1
    return pins, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("nets", help="the ECO's net list; its new nets are measured")
    parser.add_argument("--units", type=int, default=1000)
    options = parser.parse_args()
    wanted = []
    with open(options.nets) as source:
        for line in list(source)[2:]:
            fields = line.rstrip("\n").split("\t")
            if fields[1] == "new":
                wanted.append(fields[0])
    found = {name: (pins, lengths) for name, pins, lengths in routed_nets(options.layout, set(wanted))}
    missing = [name for name in wanted if name not in found]
    if missing:
        raise SystemExit(f"lengths: {len(missing)} new nets not in {options.layout}, such as {missing[0]}")
    print("net\tpins\tlength_um\tlayers")
    for name in wanted:
        pins, lengths = found[name]
        if not lengths:
            raise SystemExit(f"lengths: net {name} has no wires")
        total = sum(lengths.values()) / options.units
        layers = " ".join(f"{layer} {lengths[layer] / options.units:.1f}" for layer in sorted(lengths))
        print(f"{name}\t{pins}\t{total:.1f}\t{layers}")


if __name__ == "__main__":
    sys.exit(main())
