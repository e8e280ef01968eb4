# Tile GDS pin shapes

import pya

DRAWN, PIN = 0, 251

# Read the stream that klayout -zz -rd gds=FILE names
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Copy each pin shape from the platform's pin datatype onto drawn metal of
# its layer, as the stream carries pins on the pin datatype alone and the
# top's wires must meet metal at the tile's edge
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawn = layout.layer(info.layer, DRAWN)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon():
            top.shapes(drawn).insert(shape)
            copied += 1

# Write it back in place, without time stamps, so that the same layout
# gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print(f"Tile GDS pins: {copied} pin shapes copied to drawn metal in {gds}")
