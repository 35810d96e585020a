#!/usr/bin/env python3
"""Metal1 pin shapes off the 5 nm grid in a merged GDS, by the cell that draws them.

The kit's DRC deck flags every Metal1 pin vertex off the 5 nm drawing grid (metal1_pin_Offgrid).
The kit's SRAM draws some of its own Metal1 pins 1 nm off that grid. This check passes only if
every off-grid Metal1 pin shape of the layout lies in a cell of the kit's SRAM
(RM_IHPSG13_1P_*), so that nothing that the project draws or places is off the grid."""

import sys

import klayout.db as db

GRID_DBU = 5
METAL1_PIN = (8, 2)
KIT_SRAM_PREFIX = "RM_IHPSG13_1P_"


def main(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if layout.dbu != 0.001:
        sys.exit(f"check_offgrid_pins: {path} has a database unit of {layout.dbu} um, not 0.001")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"check_offgrid_pins: {path} has no cell {top_name}")
    layer = layout.find_layer(*METAL1_PIN)
    if layer is None:
        sys.exit(f"check_offgrid_pins: {path} has no Metal1 pin layer")
    shapes = in_sram = 0
    outside = []
    it = top.begin_shapes_rec(layer)
    while not it.at_end():
        if it.shape().is_text():
            # A label has no area; the deck checks the pin's polygons.
            it.next()
            continue
        shapes += 1
        polygon = it.shape().polygon
        if polygon is None:
            sys.exit(f"check_offgrid_pins: a Metal1 pin shape in {it.cell().name} is not a polygon")
        polygon = polygon.transformed(it.trans())
        if any(point.x % GRID_DBU or point.y % GRID_DBU for point in polygon.each_point_hull()):
            cells = [element.inst().cell.name for element in it.path()] + [it.cell().name]
            if any(name.startswith(KIT_SRAM_PREFIX) for name in cells):
                in_sram += 1
            else:
                outside.append((it.cell().name, polygon.bbox().to_dtype(layout.dbu)))
        it.next()
    if shapes == 0:
        sys.exit(f"check_offgrid_pins: {path} has no Metal1 pin shape under {top_name}")
    for cell, box in outside[:20]:
        print(f"FAIL off-grid Metal1 pin in {cell} at {box}")
    print(f"check_offgrid_pins: {shapes} Metal1 pin shapes, {in_sram} off the grid in the kit's SRAM, "
          f"{len(outside)} off the grid elsewhere")
    if outside:
        sys.exit(1)
    print("check_offgrid_pins: passed")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_offgrid_pins.py GDS TOP")
    main(sys.argv[1], sys.argv[2])
