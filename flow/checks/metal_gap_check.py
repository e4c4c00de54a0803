import os
import sys

import klayout.db as db

# LAYER RULES
# The kit's end-to-end spacing along each routing layer's direction (M4.S.2,
# M5.S.2, M6.S.2 and M7.S.2), as GDS layer, direction and limit in nm.
rules = [
    ("M4", 40, "x", 40),
    ("M5", 50, "y", 40),
    ("M6", 60, "x", 40),
    ("M7", 70, "y", 40),
]
drawn = 0
pin = 251
failures = 0


def report(status, name, message):
    global failures
    print(f"{status} {name}: {message}")
    if status == "FAIL":
        failures += 1


def metal(layout, top, layer):
    region = db.Region()
    for datatype in (drawn, pin):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    region.merge()
    return region


# For the check's failing demonstration: a box of metal one dbu short of the
# limit outside the die from the outer end of a port on the die's west (x) or
# south (y) edge, shifted across the layer by half the port's width, so that the
# facing edges overlap for only half their length.
def plant(layout, top, layer, direction, limit):
    index = layout.find_layer(layer, pin)
    if index is None:
        raise RuntimeError(f"no pin shapes on layer {layer} to plant a gap beside")
    boxes = [shape.bbox() for shape in top.shapes(index).each()]
    gap = round(limit / 1000 / layout.dbu) - 1
    if direction == "x":
        box = min(boxes, key=lambda each: (each.left, each.bottom))
        shift = box.height() // 2
        planted = db.Box(box.left - gap - box.width(), box.bottom + shift, box.left - gap, box.top + shift)
    else:
        box = min(boxes, key=lambda each: (each.bottom, each.left))
        shift = box.width() // 2
        planted = db.Box(box.left + shift, box.bottom - gap - box.height(), box.right + shift, box.bottom - gap)
    top.shapes(layout.layer(layer, drawn)).insert(planted)
    return planted


gds_file = globals().get("gds_file", "")
planted_layer = os.environ.get("CHECK_PLANT_GAP", "")
if not os.path.isfile(gds_file):
    print(f"metal gap check: failed, no GDS at '{gds_file}'")
    sys.exit(1)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
print(f"gds: {gds_file}, top cell {top.name}, dbu {layout.dbu} um")

for name, layer, direction, limit in rules:
    if name == planted_layer:
        planted = plant(layout, top, layer, direction, limit)
        report("INFO", name, f"planted a box at {planted.to_dtype(layout.dbu)}")

    region = metal(layout, top, layer)
    if region.is_empty():
        report("FAIL", name, "no shapes on the layer")
        continue

    # Closing along the layer's direction: the metal is grown by half the limit
    # on the two ends and shrunk back, so that each empty run shorter than the
    # limit between two shapes, or inside one, is filled. Nothing else is
    # measured, so the figure does not depend on how long the facing edges are.
    half = round(limit / 2000 / layout.dbu)
    if direction == "x":
        closed = region.sized(half, 0, 2).sized(-half, 0, 2)
    else:
        closed = region.sized(0, half, 2).sized(0, -half, 2)
    full = round(limit / 1000 / layout.dbu)
    gaps = []
    for polygon in (closed - region).each():
        box = polygon.bbox()
        extent = box.width() if direction == "x" else box.height()
        if extent < full:
            gaps.append((extent, box))

    if gaps:
        for extent, box in sorted(gaps, key=lambda gap: gap[0])[:10]:
            report("FAIL", name, f"{extent * layout.dbu * 1000:.2f} nm along {direction} at {box.to_dtype(layout.dbu)}")
        if len(gaps) > 10:
            report("FAIL", name, f"and {len(gaps) - 10} more")
    else:
        report("PASS", name, f"no gap under {limit} nm along {direction} among {region.count()} merged shapes")

if planted_layer and planted_layer not in [rule[0] for rule in rules]:
    report("FAIL", "plant", f"no rule for layer {planted_layer}")

print(f"metal gap check: {'passed' if failures == 0 else f'failed, {failures} problems'}")
sys.exit(1 if failures else 0)
