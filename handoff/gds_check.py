# ==============================================================================
# gds_check.py : drawn metal under every pin of the block
# ==============================================================================

# A chip-level wire that ends on a pin drawn on the pin datatype alone can
# stop short of metal, so the hand-off refuses a GDS in which any pin shape
# of the top cell lies outside the drawing datatype of its layer.

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

pin_shapes = 0
uncovered = 0
for name, number in METALS.items():
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    if pin_index is None:
        continue
    pins = pya.Region(top.shapes(pin_index))
    drawing_index = layout.find_layer(number, DRAWING_DATATYPE)
    drawn = pya.Region() if drawing_index is None else pya.Region(top.begin_shapes_rec(drawing_index))
    missing = pins - drawn
    print(f"gds_check: {name} {pins.count()} pin shapes, {missing.count()} outside drawn metal")
    pin_shapes += pins.count()
    uncovered += missing.count()

if pin_shapes == 0:
    raise RuntimeError(f"gds_check: {gds} has no pin shapes in its top cell {top.name}")
if uncovered > 0:
    raise RuntimeError(f"gds_check: {uncovered} pin shapes of {gds} lie outside drawn metal")
print(f"gds_check: {pin_shapes} pin shapes of {top.name} on drawn metal")
