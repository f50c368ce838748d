# -----------------------------------------------------------------------------
# gds_image.py : PNG of the streamed layout
# -----------------------------------------------------------------------------
"""klayout -zz -r flow/gds_image.py -rd gds_file=GDS -rd png_file=PNG [-rd width=PIXELS]

Draws M2 to M7 of the GDS with the kit's layer colours, through every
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

# M2 to M7 drawing (GDS layers 20 to 70), above the cells' own M1
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
cell = view.active_cellview().cell
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"gds_image: {png_file} {width} x {height}")
