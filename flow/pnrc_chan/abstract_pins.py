"""Clear the abstract's obstructions off its signal pins.

The abstract writes every routed shape as an obstruction, the wire that joins each pin too. That
copy lies on the pin, so the top's router sees its own net meet the partition's obstruction at
the pin's end and reports end-of-line keep-out markers there. Each pin's rectangle, lengthened
inwards by the keep-out distance, is cut out of the obstructions on its layer.
"""

import re
import sys

KEEP_OUT = 0.1


def cut(rect, hole):
    """Pieces of rect outside hole, as (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle_y0 = max(y0, hy0)
    middle_y1 = min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, middle_y0, hx0, middle_y1))
    if hx1 < x1:
        pieces.append((hx1, middle_y0, x1, middle_y1))
    return pieces


def main(source, target):
    lines = open(source).read().split("\n")
    size = None
    holes = {}
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
            pin = None
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin:
            x0, y0, x1, y1 = map(float, words[1:5])
            width, height = size
            if x0 <= 0 or x1 >= width:
                x0, x1 = x0 - KEEP_OUT, x1 + KEEP_OUT
            if y0 <= 0 or y1 >= height:
                y0, y1 = y0 - KEEP_OUT, y1 + KEEP_OUT
            holes.setdefault(layer, []).append((x0, y0, x1, y1))
    if size is None or not holes:
        sys.exit(f"{source}: no SIZE or no signal pins on the edge")

    output = []
    in_obstruction = False
    layer = None
    cut_count = 0
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and words[:1] == ["RECT"] and layer in holes:
            pieces = [tuple(map(float, words[1:5]))]
            for hole in holes[layer]:
                pieces = [piece for rect in pieces for piece in cut(rect, hole)]
            if pieces != [tuple(map(float, words[1:5]))]:
                cut_count += 1
            indent = re.match(r"\s*", line).group(0)
            for x0, y0, x1, y1 in pieces:
                output.append(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
            continue
        output.append(line)
    open(target, "w").write("\n".join(output))
    print(f"abstract: {cut_count} obstruction rectangles cut at {sum(map(len, holes.values()))} pins")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
