import re
import sys

import pya

platform_dir = platform
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")

# the DEF with absolute LEF paths, since the technology's own paths count from the DEF's folder
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform_dir}/lef/asap7_tech_1x_201209.lef",
    f"{platform_dir}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform_dir}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
] + globals().get("lefs", "").split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell layouts
# the cells read from LEF hold only pins and outlines, which the kit's drawn cells replace. vias
# keep the geometry that the DEF gave them
cell_gds = [f"{platform_dir}/gds/asap7sc7p5t_28_L_220121a.gds", f"{platform_dir}/gds/asap7sc7p5t_28_R_220121a.gds"]
drawn = set()
for gds in cell_gds:
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in drawn:
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# hardened blocks
# each block's own GDS replaces the outline that its abstract gave. its kit cells are the kit's own
# drawings, so they may overwrite those already read
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in globals().get("blocks", "").split():
    block = pya.Layout()
    block.read(gds)
    name = block.top_cell().name
    if layout.cell(name) is None:
        print(f"gds: {gds} holds {name}, which the layout does not place")
        sys.exit(1)
    layout.cell(name).clear()
    layout.read(gds, block_options)
    print(f"gds: {name} from {gds}")

# macros that sign-off takes as black boxes may stay empty
allowed_empty = globals().get("empty", "")
used = set(top.called_cells())
missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() in used and cell.is_empty() and not (allowed_empty and re.fullmatch(allowed_empty, cell.name))
]
if missing:
    print(f"gds: {len(missing)} cells without a layout, such as {missing[0]}")
    sys.exit(1)

# the design's own tree alone, without the kit's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out_file)
pins = sum(1 for layer in result.layer_infos() if layer.datatype == 251)
print(f"gds: {out_file}, {result.top_cell().name}, {len(list(result.each_cell()))} cells, pins on {pins} layers at datatype 251")
