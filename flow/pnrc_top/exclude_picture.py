# run as: klayout -zz -rd gds=GDS -rd layout_def=DEF -rd cells=ECO_CELLS -rd nets=ECO_NETS -rd out=PNG -r flow/pnrc_top/exclude_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# the used spares in red
used = layout.layer(pya.LayerInfo(1000, 0, "used"))
wires = layout.layer(pya.LayerInfo(1001, 0, "new nets"))
rows = [line.rstrip("\n").split("\t") for line in open(cells)][1:]
for row in rows:
    x = float(row[3])
    y = float(row[4])
    top.shapes(used).insert(pya.DBox(x - 1.0, y - 1.0, x + 2.0, y + 1.6))
if not rows:
    raise SystemExit("picture: no used spares in " + cells)

# the new nets' wires in yellow, read from the DEF
new_nets = set()
for line in list(open(nets))[2:]:
    fields = line.rstrip("\n").split("\t")
    if fields[1] == "new":
        new_nets.add(fields[0])
units = None
segments = 0
inside = False
net = None
words = []
for line in open(layout_def):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("NETS "):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    words.extend(line.split())
    if not words or words[-1] != ";":
        continue
    if words[0] == "-" and words[1] in new_nets:
        points = []
        routing = False
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                routing = True
                if len(points) > 1:
                    path = pya.DPath([pya.DPoint(px / units, py / units) for px, py in points], 0.4)
                    top.shapes(wires).insert(path)
                    segments += len(points) - 1
                points = []
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index)
            elif word == "(" and routing:
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                index = words.index(")", index)
            index += 1
        if len(points) > 1:
            top.shapes(wires).insert(pya.DPath([pya.DPoint(px / units, py / units) for px, py in points], 0.4))
            segments += len(points) - 1
    words = []
if units is None or segments == 0:
    raise SystemExit("picture: no wires of the new nets found")

# cell outlines, first metal and the marks
view.add_missing_layers()
colours = {1000: 0xff2020, 1001: 0xffe000, 19: 0x505050, 100: 0x909090, 235: 0x909090}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    number = properties.source_layer
    properties.visible = number in colours
    if number in colours:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        properties.dither_pattern = 0 if number >= 1000 else 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(out, 1600, 420)
print("picture: %d used spares and %d wire segments of %d new nets marked in %s" % (len(rows), segments, len(new_nets), out))
