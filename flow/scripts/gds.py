# GDS of a level from its final DEF (klayout -zz -r, settings by -rd)

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# LEF paths in the .lyt count from the DEF's folder, and a wrong one only
# warns and drops the vias, so every LEF is given here with its full path.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# Cells as drawn in the kit's and the partitions' GDS, in place of their LEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A partition's GDS brings via cells named as those of this DEF, which
# overwrite them, so each pair must be drawn alike.
def drawing(cell):
    owner = cell.layout()
    shapes = []
    for index in owner.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = owner.get_info(index)
            shapes.append((info.layer, info.datatype, cell.bbox_per_layer(index).to_s(),
                           cell.shapes(index).size()))
    return sorted(shapes)

errors = []
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    incoming = pya.Layout()
    incoming.read(gds)
    for cell in incoming.each_cell():
        here = layout.cell(cell.name)
        if cell.name.startswith("VIA_") and here is not None and drawing(here) != drawing(cell):
            errors.append(f"via cell {cell.name} of {gds} differs from that of {def_file}")
    layout.read(gds, gds_options)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Checks
allowed = re.compile(allow_empty) if allow_empty else None
for cell in final.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {design}")

# A DEF read without its LEF vias still streams, so the signal vias are counted.
via_shapes = 0
for layer, datatype in ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0)):
    layer_index = final.find_layer(layer, datatype)
    if layer_index is None:
        continue
    iterator = final_top.begin_shapes_rec(layer_index)
    while not iterator.at_end():
        via_shapes += 1
        iterator.next()
if via_shapes == 0:
    errors.append("no vias on V1 to V5")

for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(f"{len(errors)} problems, no GDS written")

final.write(out_file)
print(f"{out_file}: {len(list(final.each_cell()))} cells, {via_shapes} vias on V1 to V5")
