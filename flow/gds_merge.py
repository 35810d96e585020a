# GDS of a finished level: its DEF streamed with the layouts of the kit's cells and macros
#
# Variables given by -rd: def_file, lef_files, layer_map, cell_gds, gds_file, top_cell.

import os

import pya

# The LEF and layout files are named by their full paths, because a relative name would count
# from the DEF's folder and the vias or a partition's abstract would be lost with only a warning.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = [os.path.abspath(name) for name in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(name) for name in cell_gds.split()]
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

# A partition's layout brings its own copies of the kit's cells, which the reader renames (such
# as sg13g2_inv_1$1). Each copy that equals the kit's cell shape for shape is folded onto it, so
# every cell name stands once.
diff = pya.LayoutDiff()
folded = 0
for copy in [cell for cell in layout.each_cell() if "$" in cell.name]:
    original = layout.cell(copy.name.split("$")[0])
    if original is None or not diff.compare(original, copy, pya.LayoutDiff.Silent | pya.LayoutDiff.SmartCellMapping):
        continue
    for parent_index in list(copy.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [i for i in parent.each_inst() if i.cell_index == copy.cell_index()]:
            instance.cell_index = original.cell_index()
    layout.delete_cell(copy.cell_index())
    folded += 1

# Cells that the top does not use are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print(f"gds_merge: {top_cell} with {len(list(top.each_child_cell()))} cell layouts written to {gds_file}, {folded} copies folded")
