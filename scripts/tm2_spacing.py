import sys

import klayout.db as db

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from any other
# TopMetal2 shape where the two run side by side for more than 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# drawn metal and metal fill
TOPMETAL2 = [(134, 0), (134, 22)]
TOPMETAL1 = (126, 0)


def check(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, f"cannot read {path}: {error}"
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{path} has {len(tops)} top cells"
    top = tops[0]

    metal = db.Region()
    for number, datatype in TOPMETAL2:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(db.RecursiveShapeIterator(layout, top, index))
    metal.merge()

    # A level without TopMetal2 has nothing to judge, as long as its
    # TopMetal1 is found, which shows that the layer numbers are right.
    if metal.is_empty():
        index = layout.find_layer(*TOPMETAL1)
        if index is None or db.Region(db.RecursiveShapeIterator(layout, top, index)).is_empty():
            return None, f"neither TopMetal2 nor TopMetal1 in {top.name} of {path}"
        print(f"tm2_spacing: {top.name}: no TopMetal2, TopMetal1 present, in {path}")
        return 0, None

    # shrinking by half the width and growing back keeps only the parts wider than 5 um
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)

    space = int(round(SPACE_UM / layout.dbu))
    run = int(round(RUN_UM / layout.dbu)) + 1
    # Shielding stays off, because the wide parts lie on their own metal,
    # which would shield every edge. Each place is then found from both
    # sides and is counted once, as one merged marker.
    pairs = wide.separation_check(metal, space, False, db.Region.Projection, None, run, None, False)
    markers = pairs.polygons().merged()

    print(f"tm2_spacing: {top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} parts wider than {WIDE_UM} um, in {path}")
    for marker in list(markers.each())[:10]:
        box = marker.bbox()
        print(f"tm2_spacing: {top.name}: marker ({box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f}) "
              f"({box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f})")
    return markers.count(), None


if len(sys.argv) < 2:
    sys.exit("usage: tm2_spacing.py GDS...")

total = 0
problems = []
for path in sys.argv[1:]:
    count, problem = check(path)
    if problem:
        problems.append(problem)
    else:
        total += count

rule = f"{SPACE_UM} um beside TopMetal2 lines wider than {WIDE_UM} um over runs above {RUN_UM} um"
if problems:
    print(f"tm2_spacing: FAIL {'; '.join(problems)}")
    sys.exit(1)
verdict = "FAIL" if total else "PASS"
print(f"tm2_spacing: {verdict} {total} violations of {rule}, in {len(sys.argv) - 1} layouts")
sys.exit(1 if total else 0)
