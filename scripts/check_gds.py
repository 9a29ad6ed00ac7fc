# top metal check

import json
import os
import sys

import pya

# the GDS layers of TopMetal1 and TopMetal2, and the sizes of rule TM2.bR in um
TOP_METAL_1 = 126
TOP_METAL_1_PURPOSES = {0: "drawing", 2: "pin"}
TOP_METAL_2 = 134
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

passed = 0
failed = 0


def result(ok, message):
    global passed, failed
    print(("PASS " if ok else "FAIL ") + message)
    if ok:
        passed += 1
    else:
        failed += 1


def narrow_places(region, limit):
    """Give the narrowest width and the extent of the narrow part of every polygon narrower than limit."""
    for polygon in region.each_merged():
        markers = pya.Region(polygon).width_check(limit)
        if not markers.is_empty():
            yield min(pair.distance() for pair in markers.each()), markers.bbox()


def place(width, box, units):
    return (f"{width / units:.2f} um wide at x {box.left / units:.2f} to {box.right / units:.2f}, "
            f"y {box.bottom / units:.2f} to {box.top / units:.2f} um")


def supply_shapes(path, layer_name):
    """Read the abstract and give each supply pin's shapes on one layer, in um."""
    words = []
    with open(path) as handle:
        for line in handle:
            words += line.split("#")[0].replace(";", " ; ").split()
    pins = {}
    pin = None
    use = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PIN":
            pin, use, layer = words[index + 1], None, None
            pins[pin] = {"use": None, "shapes": []}
        elif pin and word == "END" and index + 1 < len(words) and words[index + 1] == pin:
            pin = None
        elif pin and word == "USE":
            pins[pin]["use"] = words[index + 1]
        elif pin and word == "LAYER":
            layer = words[index + 1]
        elif pin and word in ("RECT", "POLYGON"):
            end = words.index(";", index)
            values = words[index + 1:end]
            if values[0] == "MASK":
                values = values[2:]
            numbers = [float(value) for value in values]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if word == "RECT":
                (left, bottom), (right, top) = points
                points = [(left, bottom), (left, top), (right, top), (right, bottom)]
            if layer == layer_name:
                pins[pin]["shapes"].append(points)
            index = end
        index += 1
    return {name: pin["shapes"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
units = 1.0 / layout.dbu
print(f"checking {gds}, top cell {top.name}")

# Collect every TopMetal2 shape of the whole hierarchy, the cells' own included. A region is built from
# each iterator, because one filled by insert keeps the shapes' properties and does not merge across them.
metal = pya.Region()
labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOP_METAL_2:
        continue
    metal += pya.Region(pya.RecursiveShapeIterator(layout, top, index))
    for shape in top.begin_shapes_rec(index).each():
        if shape.shape().is_text():
            labels += 1
metal.merge()
if metal.is_empty() and labels == 0:
    result(True, "no shape on TopMetal2")
else:
    result(False, f"{metal.count()} shapes and {labels} labels on TopMetal2, which belongs to the chip")

# TM2.bR: lines wider than 5 um keep 5 um from their neighbours where they run side by side over 50 um.
half = round(WIDE / 2 * units)
wide = metal.sized(-half + 1).sized(half - 1) & metal
gaps = wide.separation_check(metal - wide, round(SPACE * units), False, pya.Region.Projection, None,
                             round(RUN * units))
gaps += wide.space_check(round(SPACE * units), False, pya.Region.Projection, None, round(RUN * units))
if gaps.is_empty():
    result(True, "TM2.bR cannot be hit: no pair of TopMetal2 lines breaks it")
else:
    result(False, f"TM2.bR: {gaps.count()} places where a line wider than {WIDE} um runs over {RUN} um "
                  f"closer than {SPACE} um to another")
    for edge_pair in list(gaps.each())[:10]:
        box = edge_pair.bbox()
        print(f"  at ({box.left / units:.2f}, {box.bottom / units:.2f}) to ({box.right / units:.2f}, {box.top / units:.2f}) um")

# Size the supply shapes for the chip's TopVia2, which must fit with its TopMetal1 enclosure (TV2.a, TV2.c).
rules_file = os.path.join(os.environ.get("PDK_ROOT", ""),
                          "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
try:
    with open(rules_file) as handle:
        rules = json.load(handle)["drc_rules"]
    via_width = float(rules["TV2_a"])
    enclosure = float(rules["TV2_c"])
except (OSError, KeyError, ValueError) as error:
    result(False, f"no TopVia2 rules in {rules_file}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1)
minimum = via_width + 2 * enclosure
limit = round(minimum * units)
print(f"TopMetal1 supply shapes must be {minimum:.2f} um wide: TopVia2 {via_width:.2f} um (TV2.a) "
      f"with {enclosure:.2f} um of TopMetal1 around it (TV2.c)")

# Pass merged shapes that are all wide enough, and fail each narrow place.
def judge_width(shapes, what, count=None):
    shapes.merge()
    count = shapes.count() if count is None else count
    narrow = list(narrow_places(shapes, limit))
    if shapes.is_empty():
        result(False, f"{what}: no shape for the chip to join")
    elif not narrow:
        result(True, f"{what}: {count} shapes at least {minimum:.2f} um wide")
    for width, box in narrow:
        result(False, f"{what} {place(width, box, units)}")


# Every TopMetal1 shape of the block is supply, because signals stay on Metal1 to Metal5.
for purpose, name in TOP_METAL_1_PURPOSES.items():
    index = layout.find_layer(TOP_METAL_1, purpose)
    shapes = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    judge_width(shapes, f"layout TopMetal1 {name}")

# Measure every supply pin of the abstract that the chip sees.
if "abstract" not in globals():
    result(False, "no abstract given")
else:
    print(f"checking {abstract}")
    pins = supply_shapes(abstract, "TopMetal1")
    if not pins:
        result(False, f"{abstract} has no supply pin")
    for pin, outlines in sorted(pins.items()):
        shapes = pya.Region()
        for outline in outlines:
            shapes.insert(pya.Polygon([pya.Point(round(x * units), round(y * units)) for x, y in outline]))
        judge_width(shapes, f"abstract pin {pin} on TopMetal1", len(outlines))

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
