import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NAME = "layers"


class LayerError(Exception):
    pass


# the kit's layer tables
# The metal stack is M1 and every layer after it in the technology LEF, and its GDS numbers come from
# the LEF/DEF layer map of the KLayout technology. Every other layer, front end or marker, is a base
# layer and must not change in a metal-only revision.

def lef_layers(path):
    names = []
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                names.append(words[1])
    if "M1" not in names:
        raise LayerError(f"{path}: no layer M1")
    return names


def lefdef_map(path):
    tree = ElementTree.parse(path)
    text = tree.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise LayerError(f"{path}: no LEF/DEF layer map")
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise LayerError(f"{path}: LEF/DEF layer map not understood")
    return [(name, int(layer), int(datatype)) for name, layer, datatype in entries]


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if source and name:
            # names are written with their numbers in front, as in "19 / 0 M1 drawing"
            names[(int(source.group(1)), int(source.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
    if not names:
        raise LayerError(f"{path}: no layer names")
    return names


def kit_tables(platform):
    lef = lef_layers(f"{platform}/lef/asap7_tech_1x_201209.lef")
    stack = set(lef[lef.index("M1"):])
    mapping = lefdef_map(f"{platform}/KLayout/asap7.lyt")
    stack_numbers = {layer for name, layer, _ in mapping if name.split(".")[0] in stack}
    if not stack_numbers:
        raise LayerError("no layer of the metal stack has a GDS number in the layer map")
    names = {(layer, datatype): name for name, layer, datatype in mapping}
    names.update(layer_names(f"{platform}/KLayout/asap7.lyp"))
    return stack_numbers, names


# both files, read whole

def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayerError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    return layout, tops[0]


def used_layers(layout, top):
    cells = [top.cell_index()] + list(top.called_cells())
    used = {}
    for index in layout.layer_indexes():
        if any(not layout.cell(cell).shapes(index).is_empty() for cell in cells):
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.tiles = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value
        self.tiles += 1


def xor_areas(start, final, layers, tile_um, threads):
    """Exact XOR area of each layer in database units squared, tile by tile over both layouts."""
    processor = db.TilingProcessor()
    processor.dbu = start[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    sums = {}
    script = []
    for number, (key, (start_index, final_index)) in enumerate(sorted(layers.items())):
        processor.input(f"a{number}", start[1].begin_shapes_rec(start_index))
        processor.input(f"b{number}", final[1].begin_shapes_rec(final_index))
        sums[key] = AreaSum()
        processor.output(f"o{number}", sums[key])
        # clipped to its tile, each part of the difference is counted once
        script.append(f"_output(o{number}, ((a{number} ^ b{number}) & _tile).area)")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    tiles = {total.tiles for total in sums.values()}
    if len(tiles) != 1 or 0 in tiles:
        raise LayerError(f"the layers were compared over {' or '.join(map(str, sorted(tiles)))} tiles, not one count")
    return {key: total.area for key, total in sums.items()}, tiles.pop()


def cell_texts(layout, top):
    texts = {}
    for cell in [top.cell_index()] + list(top.called_cells()):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in layout.cell(cell).shapes(index).each(db.Shapes.STexts):
                key = (info.layer, info.datatype)
                texts.setdefault(key, []).append((layout.cell(cell).name, shape.text_string, str(shape.text_trans)))
    return {key: sorted(entries) for key, entries in texts.items()}


def text_differences(start, final, layers):
    """Per layer, the texts that differ: in a cell's own texts, or in place when flattened."""
    start_cells, final_cells = cell_texts(*start), cell_texts(*final)
    differences = {}
    for key, (start_index, final_index) in layers.items():
        if key not in start_cells and key not in final_cells:
            continue
        counts = []
        places = []
        for (layout, top), index in ((start, start_index), (final, final_index)):
            shapes = top.begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.STexts
            texts = db.Texts(shapes)
            counts.append(texts.count())
            places.append(texts.polygons(1))
        local = set(start_cells.get(key, [])) ^ set(final_cells.get(key, []))
        flat = (places[0] ^ places[1]).count() + abs(counts[0] - counts[1])
        differences[key] = (counts[0], counts[1], len(local) + flat)
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS of the start layout")
    parser.add_argument("final", help="GDS of the revised layout")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    began = time.time()
    try:
        stack_numbers, names = kit_tables(options.platform)
        start = read_layout(options.start)
        final = read_layout(options.final)
        if start[0].dbu != final[0].dbu:
            raise LayerError(f"database units differ, {start[0].dbu} and {final[0].dbu} um")
        if start[1].name != final[1].name:
            raise LayerError(f"top cells differ, {start[1].name} and {final[1].name}")
        start_layers = used_layers(*start)
        final_layers = used_layers(*final)
        print(f"{NAME}: {options.start} and {options.final} read in {time.time() - began:.0f} s, top cell "
              f"{start[1].name}, {len(start_layers)} and {len(final_layers)} layers with shapes")

        # a layer that one file lacks is compared with an empty layer
        layers = {}
        for key in sorted(set(start_layers) | set(final_layers)):
            indices = []
            for (layout, _), used in ((start, start_layers), (final, final_layers)):
                indices.append(used[key] if key in used else layout.insert_layer(db.LayerInfo(*key)))
            layers[key] = tuple(indices)
        areas, tiles = xor_areas(start, final, layers, options.tile, options.threads)
        texts = text_differences(start, final, layers)
    except (LayerError, OSError, RuntimeError, ValueError) as error:
        print(f"{NAME}: FAIL {error}")
        sys.exit(1)

    faults = []
    revised = []
    equal = 0
    square_um = start[0].dbu ** 2
    for key in sorted(layers):
        layer = f"{key[0]}/{key[1]}"
        name = names.get(key, "not in the kit's layer tables")
        group = "metal stack" if key[0] in stack_numbers else "base layer"
        start_texts, final_texts, differing_texts = texts.get(key, (0, 0, 0))
        if key not in start_layers or key not in final_layers:
            where = "start" if key in start_layers else "revised"
            faults.append(f"{layer} {name} is only in the {where} layout")
        if areas[key] == 0 and differing_texts == 0:
            equal += 1
            continue
        text_note = f", {differing_texts} of {start_texts} and {final_texts} texts differ" if differing_texts else ""
        print(f"{NAME}: {layer} {name} ({group}) differs, XOR area {areas[key] * square_um:.6f} um2{text_note}")
        if group == "base layer":
            faults.append(f"base layer {layer} {name} differs")
        elif areas[key]:
            revised.append(name)

    print(f"{NAME}: {len(layers)} layers compared flat over {tiles} tiles of {options.tile:g} um, {equal} equal")
    print(f"{NAME}: masks of the revision: {', '.join(revised) if revised else 'none'}")
    print(f"{NAME}: {time.time() - began:.0f} s")
    if faults:
        for fault in faults:
            print(f"{NAME}: {fault}")
        print(f"{NAME}: FAIL {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        sys.exit(1)
    print(f"{NAME}: pass, every base layer is equal")


if __name__ == "__main__":
    main()
