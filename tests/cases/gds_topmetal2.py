# GDS with TopMetal2 straps

import pya

# Add two 6 um TopMetal2 straps, 100 um long and 3 um apart, near the middle of the block.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
layer = layout.layer(134, 0)
units = 1.0 / layout.dbu
middle = top.bbox().center()
for offset in (0.0, 9.0):
    bottom = middle.y + round(offset * units)
    top.shapes(layer).insert(pya.Box(middle.x, bottom, middle.x + round(100 * units), bottom + round(6 * units)))
layout.write(bad_gds)
print(f"wrote {bad_gds} with two TopMetal2 straps 3 um apart")
