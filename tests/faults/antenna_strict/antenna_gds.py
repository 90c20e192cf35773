# deliberate bad input for scripts/antenna_strict.sh: writes a GDS with one
# gate whose Metal1 wire is far over the antenna ratio, one just over 200
# and one well under it
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_cases")
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


# A 0.13 x 1.0 um gate with its poly run out onto the field to a contact.
# The Metal1 wire starts on the contact and runs east, so the net has no
# diffusion and its ratio is the wire's area over 0.13 um2.
def gate_with_wire(x, length):
    box(activ, x, 0, x + 0.6, 1.0)
    box(poly, x + 0.235, -0.2, x + 0.365, 1.6)
    box(poly, x + 0.16, 1.4, x + 0.44, 1.8)
    box(contact, x + 0.22, 1.52, x + 0.38, 1.68)
    box(metal1, x + 0.2, 1.5, x + 0.4 + length, 1.7)


gate_with_wire(0, 195)
gate_with_wire(300, 135)
gate_with_wire(600, 30)

layout.write(sys.argv[1])
