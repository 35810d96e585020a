# GDS of a finished level: its DEF streamed with the layouts of the kit's cells and macros
#
# Variables given by -rd: def_file, lef_files, layer_map, cell_gds, gds_file, top_cell.

import pya

# The LEF files are named by their full paths, because a relative name would count from the
# DEF's folder and the vias would be lost with only a warning.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds.split()
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

# Every placed cell must come from the kit's layouts, not from its LEF abstract.
top = layout.cell(top_cell)
if top is None:
    raise RuntimeError(f"gds_merge: no cell {top_cell} in {def_file}")
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_ghost_cell() or child.is_empty():
        missing.append(child.name)
if missing:
    raise RuntimeError(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}")

# Cells that the top does not use are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print(f"gds_merge: {top_cell} with {len(list(top.each_child_cell()))} cell layouts written to {gds_file}")
