"""A small L-shaped top with four partitions at 60% on every windowed layer, and a copy of it
whose partition has lost its Metal3 fill: density_windows must pass the first and reject the copy.

Usage: small_top.py FOLDER
"""

import os
import sys

import klayout.db as db
import klayout.rdb as rdb

PITCH = 10000
WIDTH, HEIGHT = 2500000, 2460000
# The notch corner sits on the deck's 400 um steps, so every window that the notch cuts keeps a
# half or more of its area inside and stays above 25% at 60%.
NOTCH = db.Box(1200000, 1200000, WIDTH, HEIGHT)
PARTITION = db.Box(0, 0, 780000, 760000)
PLACEMENTS = {"u_car0": db.Trans(db.Trans.M0, 0, 2060000), "u_car1": db.Trans(0, 0),
              "u_car2": db.Trans(860000, 0), "u_car3": db.Trans(1720000, 0)}
WINDOWED = (1, 8, 10, 30, 50, 67)
TOPMETAL1, TOPMETAL2, GATPOLY = 126, 134, 5


def stripes(box, offset, height):
    region = db.Region()
    for y in range(box.bottom + offset, box.top, PITCH):
        region.insert(db.Box(box.left, y, box.right, min(y + height, box.top)))
    return region


folder = sys.argv[1]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dfr_top")
carrier = layout.create_cell("dfr_carrier")

# Partition: 15% drawn and 45% fill
carrier.shapes(layout.layer(189, 4)).insert(PARTITION)
for layer in WINDOWED + (TOPMETAL1,):
    carrier.shapes(layout.layer(layer, 0)).insert(stripes(PARTITION, 0, 1500))
    carrier.shapes(layout.layer(layer, 22)).insert(stripes(PARTITION, 3000, 4500))
carrier.shapes(layout.layer(GATPOLY, 0)).insert(stripes(PARTITION, 8000, 2000))
for name, placement in PLACEMENTS.items():
    instance = top.insert(db.CellInstArray(carrier.cell_index(), placement))
    instance.set_property(1, name)

# Top: the L, 60% fill around the partitions and TopMetal2 over all
chip = db.Region(db.Box(0, 0, WIDTH, HEIGHT)) - db.Region(NOTCH)
top.shapes(layout.layer(189, 0)).insert(chip)
outside = chip - db.Region([PARTITION.transformed(placement) for placement in PLACEMENTS.values()])
for layer in WINDOWED + (TOPMETAL1,):
    top.shapes(layout.layer(layer, 22)).insert(stripes(chip.bbox(), 0, 6000) & outside)
top.shapes(layout.layer(GATPOLY, 22)).insert(stripes(chip.bbox(), 8000, 2000) & outside)
top.shapes(layout.layer(TOPMETAL2, 0)).insert(stripes(chip.bbox(), 0, 5000) & chip)
layout.write(os.path.join(folder, "small_top.gds"))

# Deck's records for it: no marker, and the global figures
chip_area = chip.area() * layout.dbu ** 2
with open(os.path.join(folder, "drc", "density.log"), "w") as log:
    log.write(f"Total Area     = {chip_area:.2f} um^2\n")
    for name, layer in (("GatPoly", GATPOLY), ("TopMetal1", TOPMETAL1), ("TopMetal2", TOPMETAL2)):
        material = db.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
        material += db.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
        density = 100 * material.area() * layout.dbu ** 2 / chip_area
        log.write(f"{name:<10} Density % = {density:5.2f}%\n")
    log.write("KLayout DRC run for density table completed in 0 seconds\n")
markers = rdb.ReportDatabase("density")
markers.top_cell_name = "dfr_top"
markers.save(os.path.join(folder, "drc", "density.lyrdb"))

# The copy without the partition's Metal3 fill
carrier.shapes(layout.layer(30, 22)).clear()
layout.write(os.path.join(folder, "missing_fill.gds"))
