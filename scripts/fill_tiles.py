# Metal fill tiles of a level's own top cell, as a Tcl file for the extraction with fill
#
# Variables given by -rd: gds_file, top_cell, output.

import sys

import klayout.db as db

# Metal fill layers of the kit's layer map, on the filler datatype
fill_datatype = 22
fill_layers = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
               ("TopMetal1", 126), ("TopMetal2", 134)]

layout = db.Layout()
layout.read(gds_file)
if not layout.has_cell(top_cell):
    print(f"FAIL fill_tiles: {gds_file} has no cell {top_cell}")
    sys.exit(1)
top = layout.cell(top_cell)

# Only the top cell's own shapes are taken, not those of its instances. A partition's fill is
# measured with the partition, and the SRAMs have none.
total = 0
with open(output, "w") as stream:
    stream.write(f"set fill_tile_microns {layout.dbu:.6g}\n")
    for name, layer in fill_layers:
        index = layout.find_layer(layer, fill_datatype)
        region = db.Region() if index is None else db.Region(top.shapes(index))
        boxes = []
        for polygon in region.each():
            if polygon.is_box():
                boxes.append(polygon.bbox())
            elif polygon.is_rectilinear():
                boxes.extend(part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids))
            else:
                print(f"FAIL fill_tiles: {name} tile at {polygon.bbox()} is not rectilinear")
                sys.exit(1)
        stream.write(f"set fill_tiles({name}) {{\n")
        for box in boxes:
            stream.write(f"{box.left} {box.bottom} {box.right} {box.top}\n")
        stream.write("}\n")
        print(f"fill_tiles: {name:10} {len(boxes):9d} tiles {region.area() * layout.dbu ** 2:12.0f} um2")
        total += len(boxes)

if total == 0:
    print(f"FAIL fill_tiles: {top_cell} in {gds_file} holds no metal fill")
    sys.exit(1)
print(f"fill_tiles: {total} tiles of {top_cell}")
