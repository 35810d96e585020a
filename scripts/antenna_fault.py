# Planted antenna fault for make check-antenna-strict: one transistor gate (GatPoly over Activ,
# 0.26 um2) joined by a contact to a 20 x 20 um Metal1 plate and no diode, a ratio of about 1,500
# against the kit's limit of 200. Run as: klayout -b -r scripts/antenna_fault.py -rd output=FILE
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 2.0, 2.0)      # Activ
box(5, 0.935, -0.5, 1.065, 3.5)  # GatPoly across it: a gate of 0.13 x 2 um
box(5, 0.7, 3.0, 1.3, 3.6)      # poly landing beside the Activ
box(6, 0.92, 3.22, 1.08, 3.38)  # Cont on the landing
box(8, 0.0, 3.1, 20.0, 23.1)    # Metal1 plate over the contact
layout.write(output)  # noqa: F821 (set by -rd)
print("antenna_fault: wrote", output)  # noqa: F821
