"""Clearance between the routed partition and the tops' own metal over it.

The tops' shapes come from the list that flow/pnrc_chan/top_metal.py writes, in the partition's
coordinates. Every shape of the partition's GDS on M1 to M5 and V1 to V4, its cells' included,
must keep at least the layer's least spacing from them and must not overlap them. The tops' mesh
vias land on the partition's supply pins, so top shapes inside a supply pin of the abstract are
left out.

    python3 checks/partition_clearance.py PARTITION.gds TOP_METAL.tsv ABSTRACT.lef [--spacing 0.024]
"""

import argparse
import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}
PARTITION = "pnrc_chan"


def top_metal(path, dbu):
    shapes = {}
    rows = 0
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#") or line.startswith("layer\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in LAYERS:
            raise SystemExit(f"partition_clearance: FAIL cannot read {path} line {number}: {line}")
        try:
            box = db.DBox(*(float(value) for value in fields[1:]))
        except ValueError:
            raise SystemExit(f"partition_clearance: FAIL cannot read {path} line {number}: {line}")
        shapes.setdefault(fields[0], db.Region()).insert(box.to_itype(dbu))
        rows += 1
    if rows == 0:
        raise SystemExit(f"partition_clearance: FAIL no shapes in {path}")
    return shapes, rows


def supply_pins(path, dbu):
    pins = {}
    use = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            use = None
        elif words[0] == "USE":
            use = words[1].rstrip(";")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and use in ("POWER", "GROUND"):
            box = db.DBox(*(float(value) for value in words[1:5]))
            pins.setdefault(layer, db.Region()).insert(box.to_itype(dbu))
    if not pins:
        raise SystemExit(f"partition_clearance: FAIL no supply pins read from {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top_metal")
    parser.add_argument("lef")
    parser.add_argument("--spacing", type=float, default=0.024)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise SystemExit(f"partition_clearance: FAIL cannot read {args.gds}: {error}")
    cell = layout.cell(PARTITION)
    if cell is None:
        raise SystemExit(f"partition_clearance: FAIL {args.gds} holds no {PARTITION}")
    dbu = layout.dbu
    top, rows = top_metal(args.top_metal, dbu)
    spacing = round(args.spacing / dbu)
    supplies = supply_pins(args.lef, dbu)
    landed = 0
    for name, region in supplies.items():
        if name in top:
            inside = top[name].inside(region)
            landed += inside.count()
            top[name] = top[name] - inside
    print(f"partition_clearance: {landed} top shapes on the supply pins left out")

    faults = 0
    for name, (number, datatype) in LAYERS.items():
        if name not in top:
            continue
        index = layout.find_layer(number, datatype)
        own = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
        overlaps = own & top[name]
        close = own.separation_check(top[name], spacing)
        found = overlaps.count() + close.count()
        print(f"partition_clearance: {name} {own.count()} partition shapes, {top[name].count()} top shapes, "
              f"{overlaps.count()} overlaps, {close.count()} closer than {args.spacing} um")
        for polygon in list(overlaps.each())[:3]:
            print(f"partition_clearance: fault {name} overlap at {polygon.bbox().to_dtype(dbu)}")
        for pair in list(close.each())[:3]:
            print(f"partition_clearance: fault {name} spacing at {pair.bbox().to_dtype(dbu)}")
        faults += found
    print(f"partition_clearance: {rows} top shapes read from {args.top_metal}")
    if faults:
        print(f"partition_clearance: FAIL {faults} faults")
        return 1
    print("partition_clearance: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
