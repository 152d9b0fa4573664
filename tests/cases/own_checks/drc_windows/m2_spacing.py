#!/usr/bin/env python3
# ------------------------------------------------------------------
# m2_spacing.py
# Writes a small GDS with M2 spacing and M3 width faults
# ------------------------------------------------------------------
import sys

import klayout.db as db

# Window (3,2) of the die's grid spans x 29.676 to 39.568 and y 19.853
# to 29.779 um, so every shape sits well inside it.
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("zaurak_tpf")
metal2 = layout.layer(20, 0)
metal3 = layout.layer(30, 0)

# Two M2 wires 10 nm apart, below the 18 nm spacing of the kit. They
# are 40 nm wide because the deck skips a spacing marker that touches
# an edge of 36 nm or less, such as the end of a minimum-width track.
top.shapes(metal2).insert(db.DBox(32.0, 24.000, 36.0, 24.040))
top.shapes(metal2).insert(db.DBox(32.0, 24.050, 36.0, 24.090))

# One M2 wire at a legal distance, as a reference
top.shapes(metal2).insert(db.DBox(32.0, 24.200, 36.0, 24.240))

# One M3 wire 12 nm wide, below the 18 nm width of the kit
top.shapes(metal3).insert(db.DBox(34.0, 22.0, 34.012, 26.0))

layout.write(sys.argv[1])
