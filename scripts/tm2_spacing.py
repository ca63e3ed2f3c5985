# TopMetal2 spacing of wide lines (the kit's TM2.bR) on a final GDS
#
#   $PYTHON_EXE scripts/tm2_spacing.py build/l1d_top/final.gds
#   klayout -b -r scripts/tm2_spacing.py -rd gds=build/l1d_top/final.gds

import os
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# Kit layer numbers and the rule's figures (IHP SG13G2 layer map, TM2.bR)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
LISTED = 40


def fail(message):
    print(f"FAIL TM2.bR: {message}")
    sys.exit(1)


if "gds" in globals():
    path = globals()["gds"]
elif len(sys.argv) > 1 and sys.argv[1].endswith((".gds", ".gds.gz", ".oas")):
    path = sys.argv[1]
else:
    path = os.environ.get("TM2_GDS", "")
if not path or not os.path.isfile(path):
    fail(f"no GDS '{path}'")

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells, {', '.join(cell.name for cell in tops)}")
top = tops[0]
dbu = layout.dbu


def region_of(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def um(value):
    return value * dbu


# Wide parts
# As in the kit's deck, a line is wide where it survives shrinking by half
# the width, and the rule is not checked inside inductor areas.
metal = region_of(TOPMETAL2)
shapes = metal.count()
metal.merge()
half_width = int(round(WIDTH_UM / 2 / dbu))
wide = (metal - region_of(INDUCTOR)).sized(-half_width).sized(half_width)
wide.merge()

print(f"{top.name}: TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}, {shapes} shapes, {metal.count()} merged polygons, "
      f"{um(um(metal.area())):.0f} um2, {wide.count()} wider than {WIDTH_UM:g} um")
if shapes == 0:
    below = region_of(TOPMETAL1).count()
    if below == 0:
        fail(f"{path} holds neither TopMetal2 nor TopMetal1")
    print(f"PASS TM2.bR: no TopMetal2 in {top.name} (TopMetal1 {TOPMETAL1[0]}/{TOPMETAL1[1]} holds {below} shapes), "
          f"nothing to check")
    sys.exit(0)

# Spacing check
# Euclidean distance between facing edges, where one edge projects onto the
# other for more than the run length. The check runs unshielded, because a
# wide line's edges lie on its own edges in both layers and shield its
# neighbour, so two wide straps side by side would pass. The kit's deck runs
# shielded and misses exactly that case. Minimum width and space keep any
# third line out of a 5 um gap, so nothing is lost by dropping the shield.
space = int(round(SPACE_UM / dbu))
min_run = int(round(RUN_UM / dbu)) + 1
pairs = metal.separation_check(wide, space, False, db.Region.Euclidian, None, min_run, None, False)

# A pair of wide lines is found from both sides, so boxes are listed once.
violations = {}
for pair in pairs.each():
    box = pair.bbox()
    key = (box.left, box.bottom, box.right, box.top)
    violations[key] = (pair.distance(), min(pair.first.length(), pair.second.length()))

if violations:
    print(f"{'x0 um':>10} {'y0 um':>10} {'x1 um':>10} {'y1 um':>10} {'space um':>9} {'run um':>8}")
for key in sorted(violations)[:LISTED]:
    distance, run = violations[key]
    print(f"{um(key[0]):10.3f} {um(key[1]):10.3f} {um(key[2]):10.3f} {um(key[3]):10.3f} {um(distance):9.3f} {um(run):8.1f}")
if len(violations) > LISTED:
    print(f"... {len(violations) - LISTED} more")

if violations:
    fail(f"{len(violations)} places in {top.name} where TopMetal2 wider than {WIDTH_UM:g} um is closer than "
         f"{SPACE_UM:g} um over more than {RUN_UM:g} um")
print(f"PASS TM2.bR: no TopMetal2 wider than {WIDTH_UM:g} um within {SPACE_UM:g} um of a neighbour "
      f"over more than {RUN_UM:g} um in {top.name}")
