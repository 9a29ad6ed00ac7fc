# TopMetal2 check

import sys

import pya

# the GDS layer of TopMetal2, every datatype, and the sizes of rule TM2.bR in um
TOP_METAL_2 = 134
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
units = 1.0 / layout.dbu
print(f"checking {gds}, top cell {top.name}")

# Collect every TopMetal2 shape of the whole hierarchy, the cells' own included.
metal = pya.Region()
labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOP_METAL_2:
        continue
    metal.insert(pya.RecursiveShapeIterator(layout, top, index))
    for shape in top.begin_shapes_rec(index).each():
        if shape.shape().is_text():
            labels += 1
metal.merge()
failures = 0
if metal.is_empty() and labels == 0:
    print("PASS no shape on TopMetal2")
else:
    print(f"FAIL {metal.count()} shapes and {labels} labels on TopMetal2, which belongs to the chip")
    failures += 1

# TM2.bR: lines wider than 5 um keep 5 um from their neighbours where they run side by side over 50 um.
half = round(WIDE / 2 * units)
wide = metal.sized(-half + 1).sized(half - 1) & metal
gaps = wide.separation_check(metal - wide, round(SPACE * units), False, pya.Region.Projection, None,
                             round(RUN * units))
gaps += wide.space_check(round(SPACE * units), False, pya.Region.Projection, None, round(RUN * units))
if gaps.is_empty():
    print("PASS TM2.bR cannot be hit: no pair of TopMetal2 lines breaks it")
else:
    print(f"FAIL TM2.bR: {gaps.count()} places where a line wider than {WIDE} um runs over {RUN} um "
          f"closer than {SPACE} um to another")
    for edge_pair in list(gaps.each())[:10]:
        box = edge_pair.bbox()
        print(f"  at ({box.left / units:.2f}, {box.bottom / units:.2f}) to ({box.right / units:.2f}, {box.top / units:.2f}) um")
    failures += 1

print(f"{2 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
