#!/usr/bin/env python3
"""Bad input for check_offgrid_pins: the partition's GDS with one Metal1 pin box drawn 1 nm off
the grid in its own top cell, outside any SRAM cell."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("dfr_carrier")
top.shapes(layout.layer(8, 2)).insert(db.Box(100001, 100000, 100601, 100600))
layout.write(sys.argv[2])
