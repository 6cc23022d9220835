import klayout.db as db

# PIN SHAPES
# The block's own pins are streamed on datatype 16 alone, so each metal's pin
# shapes in the top cell are copied to its drawing datatype 20. The cells'
# layouts already carry both.
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
for name, number in METALS.items():
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    region = db.Region(top.shapes(pins))
    top.shapes(drawing).insert(region)
    print(f"{name}: {region.count()} pin shapes copied to {number}/20")

# No build dates in the stream, so that a rebuild of one layout gives the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
