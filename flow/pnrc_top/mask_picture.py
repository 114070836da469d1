# run as: klayout -zz -rd gds=GDS -rd log=ECO_LOG -rd out=PNG -r flow/pnrc_top/mask_picture.py
import re

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# the ECO's cells from its log: new cells in red, the moved frame stage in cyan
added = layout.layer(pya.LayerInfo(1000, 0, "added"))
moved = layout.layer(pya.LayerInfo(1001, 0, "moved"))
counts = {added: 0, moved: 0}
for line in open(log):
    found = re.match(r"mask: (moved )?(\S+) (\S+) at ([\d.]+) ([\d.]+)$", line.strip())
    if not found:
        continue
    layer = moved if found.group(1) else added
    x = float(found.group(4))
    y = float(found.group(5))
    top.shapes(layer).insert(pya.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    counts[layer] += 1
if counts[added] == 0 or counts[moved] == 0:
    raise SystemExit("picture: no added or moved cells in " + log)

# cell outlines, first metal and the marks
view.add_missing_layers()
colours = {1000: 0xff2020, 1001: 0x20e0ff, 19: 0x505050, 100: 0x909090, 235: 0x909090}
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
print("picture: %d added and %d moved cells marked in %s" % (counts[added], counts[moved], out))
