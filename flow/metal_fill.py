# Activ and metal fill of a routed SG13G2 partition, on the filler datatypes
import sys

import klayout.db as db

if isinstance(globals().get("input"), str):
    source, target = input, output
else:
    source, target = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def area(region):
    return region.area() * layout.dbu ** 2


# Cell outlines
# A cell with front-end layers is a device cell, and fill puts no device layer over it.
# Blocks (the SRAMs) are taller than a row, and fill stays off their outline on every
# layer that they draw, since sign-off reads their own layout as it is.
front_end = [layout.find_layer(layer, 0) for layer in (1, 5, 31)]
outlines = db.Region()
blocks = []
for instance in top.each_inst():
    cell = instance.cell
    if not any(index is not None and not cell.bbox(index).empty() for index in front_end):
        continue
    outlines.insert(instance.bbox())
    if instance.bbox().height() > um(20):
        blocks.append(instance)
outlines.merge()


def block_outlines(layer, datatype=0):
    region = db.Region()
    index = layout.find_layer(layer, datatype)
    for instance in blocks:
        if index is not None and not instance.cell.bbox(index).empty():
            region.insert(instance.bbox())
    return region


chip = db.Region(top.bbox())


# Drawn shapes outside the blocks
def drawn(*layers):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells([instance.cell_index for instance in blocks])
            region += db.Region(shapes)
    return region.merged()


# Fill plan
# Each layer lists its keep-outs as (shapes, spacing), an edge margin and passes of
# (width, height, gap) tiles, each pass filling what the larger tiles left.
# GatPoly gets no fill: the cells alone give it 20%, against a minimum of 15%.
def metal(layer, spacing, trans):
    return [(drawn((layer, 0), (layer, 2), (layer, 4)), spacing),
            (block_outlines(layer), max(spacing, 1.0)),
            (drawn((layer, 23)), 0.0),
            (drawn((26, 0)), trans)]


active = [(drawn((1, 0), (1, 20)), 0.42),
          (drawn((5, 0), (6, 0)), 1.1),
          (drawn((31, 0), (32, 0)), 1.0),
          (drawn((26, 0)), 1.0),
          (drawn((46, 21)), 1.5),
          (drawn((1, 23)), 0.0),
          (outlines, 0.42),
          (block_outlines(1), 1.5)]

plan = [("Activ", (1, 22), active, 1.0, [(5.0, 5.0, 0.6), (1.2, 5.0, 0.6), (5.0, 1.2, 0.6), (1.2, 1.2, 0.6)]),
        ("Metal1", (8, 22), metal(8, 0.42, 1.0), 1.0, [(4.0, 4.0, 1.2), (2.0, 2.0, 0.8)]),
        ("Metal2", (10, 22), metal(10, 0.42, 1.0), 1.0, [(5.0, 5.0, 0.6), (1.2, 5.0, 0.6), (1.2, 1.2, 0.6)]),
        ("Metal3", (30, 22), metal(30, 0.42, 1.0), 1.0, [(4.0, 4.0, 1.2), (2.0, 2.0, 0.8)]),
        ("Metal4", (50, 22), metal(50, 0.42, 1.0), 1.0, [(4.0, 4.0, 2.0)]),
        ("Metal5", (67, 22), metal(67, 0.42, 1.0), 1.0, [(5.0, 5.0, 1.6), (2.0, 2.0, 0.8)]),
        ("TopMetal1", (126, 22), metal(126, 3.0, 4.9), 3.0, [(6.0, 6.0, 4.0)]),
        ("TopMetal2", (134, 22), metal(134, 3.0, 4.9), 3.0, [(6.0, 6.0, 3.0)])]


# Tiles inside the room, on a grid aligned to each room polygon
def tiles(room, width, height, gap, index):
    pattern = layout.create_cell("fill_tile")
    pattern.shapes(index).insert(db.Box(0, 0, um(width), um(height)))
    holder = layout.create_cell("fill_holder")
    holder.fill_region(room, pattern.cell_index(), pattern.bbox(), db.Vector(um(width + gap), 0),
                       db.Vector(0, um(height + gap)), None)
    placed = db.Region()
    placed.insert(holder.begin_shapes_rec(index))
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(pattern.cell_index())
    return placed


for name, (layer, datatype), keepouts, margin, passes in plan:
    room = chip.sized(-um(margin))
    for region, spacing in keepouts:
        room -= region.sized(um(spacing))
    index = layout.layer(layer, datatype)
    fill = db.Region()
    for width, height, gap in passes:
        fill += tiles(room - fill.sized(um(gap)), width, height, gap, index)

    # Polygons of the room that touch at a corner get grids of their own, so tiles
    # closer than the gap are dropped.
    gap = min(gap for _, _, gap in passes)
    fill -= fill.interacting(fill.space_check(um(gap)).polygons())
    top.shapes(index).insert(fill)
    print(f"{name:10} {fill.count():7d} tiles {area(fill):10.0f} um2 ({100 * area(fill) / area(chip):.1f}% of the area)")

layout.write(target)
