# Pin shapes of the top cell drawn as metal too

# The stream writes the block's pins on the pin datatype (16) only, and
# the kit's deck and a parent's router read metal from the drawing
# datatype (20). Run as klayout -zz -rd in_gds=... -rd out_gds=...
import pya

LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
if top is None:
    raise SystemExit(f"gds_pins: {in_gds} has no single top cell")

total = 0
for name, number in LAYERS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING)
    count = 0
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        count += 1
    total += count
    print(f"gds_pins: {name} {count} pin shapes copied to {number}/{DRAWING}")
if not total:
    raise SystemExit(f"gds_pins: no pin shapes in the top cell of {in_gds}")

layout.write(out_gds)
print(f"gds_pins: wrote {out_gds}")
