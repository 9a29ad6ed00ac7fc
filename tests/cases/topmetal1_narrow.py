# GDS and abstract with a narrow supply strap

import pya

# TM1.a, the kit's least TopMetal1 width, which is too narrow for a TopVia2 with its enclosure
NARROW = 1.64
TOP_METAL_1 = 126

# Pick the longest TopMetal1 strap of the power pin in the abstract.
with open(abstract) as handle:
    lines = handle.readlines()
pin = None
use = None
layer = None
straps = []
for number, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "PIN":
        pin, use, layer = words[1], None, None
    elif words[0] == "USE":
        use = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and use == "POWER" and layer == "TopMetal1":
        left, bottom, right, top = (float(word) for word in words[1:5])
        straps.append((max(right - left, top - bottom), number, pin, left, bottom, right, top))
if not straps:
    raise RuntimeError(f"{abstract} has no TopMetal1 power strap")
length, number, pin, left, bottom, right, top = max(straps)

# Narrow it from its left or bottom edge.
if top - bottom > right - left:
    narrow = (left, bottom, round(left + NARROW, 3), top)
else:
    narrow = (left, bottom, right, round(bottom + NARROW, 3))
lines[number] = "        RECT  {:g} {:g} {:g} {:g} ;\n".format(*narrow)
with open(bad_abstract, "w") as handle:
    handle.writelines(lines)
print(f"narrowed {pin} strap at x {left:.2f} to {right:.2f}, y {bottom:.2f} to {top:.2f} um in {bad_abstract}")

# Narrow the same strap in the GDS, and take off the vias on it so that their TopMetal1 does not widen it.
layout = pya.Layout()
layout.read(gds)
cell = layout.top_cell()
units = 1.0 / layout.dbu
strap = pya.Box(*(round(value * units) for value in (left, bottom, right, top)))
narrowed = pya.Box(*(round(value * units) for value in narrow))
purposes = []
for purpose, name in ((0, "drawing"), (2, "pin")):
    index = layout.find_layer(TOP_METAL_1, purpose)
    if index is None:
        continue
    # The router's wire is a path and the pin a box, both on the strap's outline.
    matches = [shape for shape in cell.shapes(index).each() if shape.bbox() == strap]
    for shape in matches:
        cell.shapes(index).replace(shape, narrowed)
    if matches:
        purposes.append(name)
if "drawing" not in purposes:
    raise RuntimeError(f"{gds} has no TopMetal1 shape at {strap}")
metal = layout.find_layer(TOP_METAL_1, 0)
vias = [instance for instance in cell.each_inst()
        if instance.bbox().overlaps(strap) and not layout.cell(instance.cell_index).bbox_per_layer(metal).empty()]
for instance in vias:
    instance.delete()
layout.write(bad_gds)
print(f"narrowed it on TopMetal1 {' and '.join(purposes)} and took off {len(vias)} vias in {bad_gds}")

# List the lines that the check must print.
place = (f"{NARROW:.2f} um wide at x {narrowed.left / units:.2f} to {narrowed.right / units:.2f}, "
         f"y {narrowed.bottom / units:.2f} to {narrowed.top / units:.2f} um")
with open(expected, "w") as handle:
    handle.write(f"abstract pin {pin} on TopMetal1 {place}\n")
    for name in purposes:
        handle.write(f"layout TopMetal1 {name} {place}\n")
