# Copies the pin shapes of the top cell to the drawn datatype of their layer, so that the deck sees the pin metal
# that the top's wires land on. Run as: klayout -zz -rd gds=FILE -r gds_pins.py
import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    shapes = top.shapes(index)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()
if copied == 0:
    raise SystemExit(f"{gds}: no pin shapes on datatype {PIN_DATATYPE}")
layout.write(gds)
print(f"pin shapes copied to datatype {DRAWN_DATATYPE}: {copied}")
