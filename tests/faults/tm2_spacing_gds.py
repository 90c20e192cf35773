# deliberate bad input for scripts/tm2_spacing.py: writes a GDS with exactly one TM2.bR violation
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_cases")
metal = layout.layer(134, 0)
fill = layout.layer(134, 22)


def strap(layer, x, y, width, length):
    top.shapes(layer).insert(db.DBox(x, y, x + length, y + width))


# wide straps 3 um apart over 100 um, the one violation
strap(metal, 0, 0, 10, 100)
strap(metal, 0, 13, 10, 100)

# wide straps 6 um apart, clean
strap(metal, 200, 0, 10, 100)
strap(metal, 200, 16, 10, 100)

# wide straps 3 um apart over 40 um only, clean
strap(metal, 400, 0, 10, 100)
strap(metal, 460, 13, 10, 100)

# 4 um straps 3 um apart, clean because neither is wider than 5 um
strap(metal, 600, 0, 4, 100)
strap(metal, 600, 7, 4, 100)

# a 5 um strap and fill 2.5 um apart, clean because 5 um is not wider than 5 um
strap(metal, 800, 0, 5, 100)
strap(fill, 800, 7.5, 2, 100)

layout.write(sys.argv[1])
