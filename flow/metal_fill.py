# Activ and metal fill of a routed SG13G2 level, on the filler datatypes
#
# Variables given by -rd: input, output, plan (partition or top).

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def area(region):
    return region.area() * layout.dbu ** 2


def layer_index(layer, datatype):
    return layout.find_layer(layer, datatype)


# Outline of the level
# The die outline comes with the DEF on prBoundary's boundary datatype, so the top's fill stays
# inside the L and the notch gets none.
die = db.Region(top.shapes(layout.layer(189, 4)))
if die.is_empty():
    die = db.Region(top.bbox())
die.merge()
extent = db.Region(top.bbox())

# Cell outlines
# A cell with front-end layers is a device cell, and fill puts no device layer over it. Blocks
# (SRAMs in the partition, partitions at the top) are taller than a row, and fill stays off their
# outline on every layer that they draw, since sign-off reads their layouts as they are.
front_end = [layer_index(layer, 0) for layer in (1, 5, 31)]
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
block_cells = sorted({instance.cell_index for instance in blocks})


def block_outlines(layer, datatype=0):
    region = db.Region()
    index = layer_index(layer, datatype)
    for instance in blocks:
        if index is not None and not instance.cell.bbox(index).empty():
            region.insert(instance.bbox())
    return region


# Drawn shapes outside the blocks
def drawn(*layers):
    region = db.Region()
    for layer, datatype in layers:
        index = layer_index(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(block_cells)
            region += db.Region(shapes)
    return region.merged()


# Density as the kit's density deck takes it: drawn, filler and (Activ) mask shapes less slits,
# over the layout's extent. The share of the die outline is printed beside it.
store = db.DeepShapeStore()
store.threads = 4

density_layers = [("Activ", 1, [0, 20, 22]), ("GatPoly", 5, [0, 22]), ("Metal1", 8, [0, 22]),
                  ("Metal2", 10, [0, 22]), ("Metal3", 30, [0, 22]), ("Metal4", 50, [0, 22]),
                  ("Metal5", 67, [0, 22]), ("TopMetal1", 126, [0, 22]), ("TopMetal2", 134, [0, 22])]


def densities():
    result = {}
    for name, layer, datatypes in density_layers:
        region = db.Region()
        for datatype in datatypes:
            index = layer_index(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        slit = layer_index(layer, 24)
        if slit is not None and layer != 1:
            region -= db.Region(top.begin_shapes_rec(slit), store)
        result[name] = area(region)
    return result


before = densities()

# Fill plans
# Each layer lists its keep-outs as (shapes, spacing), an edge margin and passes of
# (width, height, gap) tiles, each pass filling what the larger tiles left.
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

# The partition's cells and SRAMs leave little open room, so its tiles are as dense as the
# spacing rules allow. It fills no TopMetal2: the top owns that layer over it, for its straps.
partition_plan = [
    ("Activ", (1, 22), active, 1.0, [(5.0, 5.0, 0.6), (1.2, 5.0, 0.6), (5.0, 1.2, 0.6), (1.2, 1.2, 0.6)]),
    ("Metal1", (8, 22), metal(8, 0.42, 1.0), 1.0, [(4.0, 4.0, 1.2), (2.0, 2.0, 0.8)]),
    ("Metal2", (10, 22), metal(10, 0.42, 1.0), 1.0, [(5.0, 5.0, 0.6), (1.2, 5.0, 0.6), (1.2, 1.2, 0.6)]),
    ("Metal3", (30, 22), metal(30, 0.42, 1.0), 1.0, [(4.0, 4.0, 1.2), (2.0, 2.0, 0.8)]),
    ("Metal4", (50, 22), metal(50, 0.42, 1.0), 1.0, [(4.0, 4.0, 2.0)]),
    ("Metal5", (67, 22), metal(67, 0.42, 1.0), 1.0, [(5.0, 5.0, 1.6), (2.0, 2.0, 0.8)]),
    ("TopMetal1", (126, 22), metal(126, 3.0, 4.9), 3.0, [(6.0, 6.0, 4.0)])]

# The top's own area is largely open, and an 800 um window may lie in it whole, so its tiles stay
# below the windowed maxima (65% Activ, 75% metal). TopMetal2 fill covers the whole L, partitions
# included, around the straps. The top's GatPoly is 21.8% of the L before fill (15% is the
# minimum), so it gets none, and its Activ tiles keep the 3 um column gaps of the GatPoly strips
# they once had, which hold Activ under its windowed maximum.
# Below 5 x 5 um the metal tiles are 5 x 2 um strips, which fit between the Metal1 rails of the
# open rows and give two and a half times the area of a 2 x 2 tile, so that the deck and the
# extraction read fewer shapes.
top_plan = [
    ("Activ", (1, 22), active, 1.0, [(5.0, 5.0, 3.0, 0.8)]),
    ("Metal1", (8, 22), metal(8, 0.42, 1.0), 1.0, [(5.0, 5.0, 0.9), (5.0, 2.0, 0.8)]),
    ("Metal2", (10, 22), metal(10, 0.42, 1.0), 1.0, [(5.0, 5.0, 0.9), (5.0, 2.0, 0.8), (2.0, 5.0, 0.8)]),
    ("Metal3", (30, 22), metal(30, 0.42, 1.0), 1.0, [(5.0, 5.0, 0.9), (5.0, 2.0, 0.8), (2.0, 5.0, 0.8)]),
    ("Metal4", (50, 22), metal(50, 0.42, 1.0), 1.0, [(5.0, 5.0, 0.9), (5.0, 2.0, 0.8), (2.0, 5.0, 0.8)]),
    ("Metal5", (67, 22), metal(67, 0.42, 1.0), 1.0, [(5.0, 5.0, 0.9), (5.0, 2.0, 0.8), (2.0, 5.0, 0.8)]),
    ("TopMetal1", (126, 22), metal(126, 3.0, 4.9), 3.0, [(6.0, 6.0, 3.0)]),
    ("TopMetal2", (134, 22), metal(134, 3.0, 4.9), 3.0, [(6.0, 6.0, 3.0)])]

plans = {"partition": partition_plan, "top": top_plan}


# Tiles inside the room, on a grid aligned to each room polygon
def tiles(room, width, height, gap, index, gap_y=None):
    gap_y = gap if gap_y is None else gap_y
    pattern = layout.create_cell("fill_tile")
    pattern.shapes(index).insert(db.Box(0, 0, um(width), um(height)))
    holder = layout.create_cell("fill_holder")
    holder.fill_region(room, pattern.cell_index(), pattern.bbox(), db.Vector(um(width + gap), 0),
                       db.Vector(0, um(height + gap_y)), None)
    placed = db.Region()
    placed.insert(holder.begin_shapes_rec(index))
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(pattern.cell_index())
    return placed


for name, (layer, datatype), keepouts, margin, passes in plans[plan]:
    room = die.sized(-um(margin))
    for region, spacing in keepouts:
        room -= region.sized(um(spacing))
    index = layout.layer(layer, datatype)
    fill = db.Region()
    for width, height, gap, *gap_y in passes:
        placed = tiles(room - fill.sized(um(gap)), width, height, gap, index, *gap_y)
        print(f"metal_fill: {name:10} pass {width:g} x {height:g}: {placed.count():8d} tiles {area(placed):11.0f} um2")
        fill += placed

    # Polygons of the room that touch at a corner get grids of their own, so tiles
    # closer than the gap are dropped.
    gap = min(min(gaps) for _, _, *gaps in passes)
    fill -= fill.interacting(fill.space_check(um(gap)).polygons())
    top.shapes(index).insert(fill)
    print(f"metal_fill: {name:10} {fill.count():8d} tiles {area(fill):11.0f} um2")

after = densities()

extent_area = area(extent)
die_area = area(die)
print(f"metal_fill: extent {extent_area:.0f} um2, die outline {die_area:.0f} um2")
print("metal_fill: layer      before/extent  after/extent  after/die")
for name, _, _ in density_layers:
    print(f"metal_fill: {name:10} {100 * before[name] / extent_area:12.2f}% {100 * after[name] / extent_area:12.2f}%"
          f" {100 * after[name] / die_area:9.2f}%")

# Boundary for density
# The kit's density deck takes the chip area from a prBoundary drawing shape (189/0) where there
# is one, and from the layout's extent otherwise. The level's top cell gets its die outline there,
# so that the top's density counts the L and not the notch. A partition's die is its bounding
# box, which the deck takes unaided, and it gets no shape that would lie inside the top's.
if plan == "top":
    top.shapes(layout.layer(189, 0)).insert(die)

# Without timestamps the same input gives the same file, byte for byte.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
