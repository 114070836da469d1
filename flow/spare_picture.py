# run as: klayout -zz -rd gds=GDS -rd spares=LIST -rd out=PNG -rd width=W -rd height=H -r flow/spare_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# each cluster as the box around its cells' places, from the spare list
places = {}
with open(spares) as stream:
    rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
header = rows[0]
for row in rows[1:]:
    entry = dict(zip(header, row))
    x = float(entry["x_um"])
    y = float(entry["y_um"])
    places.setdefault(entry["cluster"], []).append((x, y))
if not places:
    raise SystemExit("picture: no spares in " + spares)
marks = layout.layer(pya.LayerInfo(1000, 0, "spares"))
margin = 1.5
for cluster, points in places.items():
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    top.shapes(marks).insert(pya.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin + 1.35, max(ys) + margin + 0.27))

# cell outlines, first metal and the clusters
view.add_missing_layers()
colours = {1000: 0xff2020, 19: 0x505050, 100: 0x909090, 235: 0x909090}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    number = properties.source_layer
    properties.visible = number in colours
    if number in colours:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        properties.dither_pattern = 0 if number >= 1000 else 1
        properties.width = 2 if number >= 1000 else 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
print("picture: %d clusters of %d spare cells marked in %s" % (len(places), sum(len(p) for p in places.values()), out))
