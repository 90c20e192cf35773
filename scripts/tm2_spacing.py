import sys

import klayout.db as db

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from any other
# TopMetal2 shape where the two run side by side for more than 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# drawn metal and metal fill
TOPMETAL2 = [(134, 0), (134, 22)]

if len(sys.argv) not in (2, 3):
    sys.exit("usage: tm2_spacing.py GDS [TOPCELL]")
path = sys.argv[1]

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"tm2_spacing: FAIL cannot read {path}: {error}")
    sys.exit(1)

if len(sys.argv) == 3:
    top = layout.cell(sys.argv[2])
    if top is None:
        print(f"tm2_spacing: FAIL no cell {sys.argv[2]} in {path}")
        sys.exit(1)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"tm2_spacing: FAIL {path} has {len(tops)} top cells, name one")
        sys.exit(1)
    top = tops[0]

metal = db.Region()
for number, datatype in TOPMETAL2:
    index = layout.find_layer(number, datatype)
    if index is not None:
        metal.insert(db.RecursiveShapeIterator(layout, top, index))
metal.merge()

if metal.is_empty():
    print(f"tm2_spacing: FAIL no TopMetal2 in {top.name} of {path}")
    sys.exit(1)

# shrinking by half the width and growing back keeps only the parts wider than 5 um
half = int(round(WIDE_UM / 2 / layout.dbu))
wide = metal.sized(-half).sized(half)

space = int(round(SPACE_UM / layout.dbu))
run = int(round(RUN_UM / layout.dbu)) + 1
# shielding stays off, because the wide parts lie on their own metal, which
# would shield every edge. Each place is then found from both sides and is
# counted once, as one merged marker.
pairs = wide.separation_check(metal, space, False, db.Region.Projection, None, run, None, False)
markers = pairs.polygons().merged()

print(f"tm2_spacing: {top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} parts wider than {WIDE_UM} um")
for marker in list(markers.each())[:10]:
    box = marker.bbox()
    print(f"tm2_spacing: marker ({box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f}) "
          f"({box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f})")

count = markers.count()
verdict = "FAIL" if count else "PASS"
print(f"tm2_spacing: {verdict} {count} violations of {SPACE_UM} um beside lines wider than {WIDE_UM} um "
      f"over runs above {RUN_UM} um, in {path}")
sys.exit(1 if count else 0)
