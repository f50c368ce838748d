# -----------------------------------------------------------------------------
# gds_image.py : PNG of the streamed layout
# -----------------------------------------------------------------------------
"""klayout -zz -r flow/gds_image.py -rd gds_file=GDS -rd png_file=PNG [-rd width=PIXELS]

Draws M2 to M7 of the GDS, a colour for each layer, through every
level of the hierarchy."""

import os
import sys

import pya

gds_file = globals().get("gds_file")
png_file = globals().get("png_file")
if not gds_file or not png_file:
    sys.exit(__doc__)
width = int(globals().get("width") or 1200)

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(os.environ["KIT"], "KLayout", "asap7.lyp"))
view.max_hier()

# M2 to M7 drawing (GDS layers 20 to 70), above the cells' own M1, each
# in a colour of its own on a dark background, so that the wiring density
# of each layer shows; M6 is dotted and M7, which carries only the grid's
# straps, coarsely dotted, so that they hide less of the layers below.
colours = {
    (20, 0): (0x3060ff, 0),
    (30, 0): (0x30c060, 0),
    (40, 0): (0xe0c020, 0),
    (50, 0): (0xff6030, 0),
    (60, 0): (0xd040d0, 2),
    (70, 0): (0xc0c0c0, 3),
}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in colours
    if key in colours:
        colour, pattern = colours[key]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.transparent = False
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
cell = view.active_cellview().cell
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"gds_image: {png_file} {width} x {height}")
