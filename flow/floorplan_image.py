# -----------------------------------------------------------------------------
# floorplan_image.py : PNG of the floorplan, cells coloured by unit
# -----------------------------------------------------------------------------
"""klayout -zz -r flow/floorplan_image.py -rd tsv_file=TSV -rd png_file=PNG [-rd width=PIXELS] [-rd title=TEXT]

Draws the boxes that flow/floorplan_boxes.py wrote: the die, the macros
with their names from the floorplan plan, the standard cells by unit and
the M7 straps, with a legend and the title under the die."""

import struct
import sys
import zlib

import pya

tsv_file = globals().get("tsv_file")
png_file = globals().get("png_file")
if not tsv_file or not png_file:
    sys.exit(__doc__)
width = int(globals().get("width") or 1200)
title = globals().get("title") or ""

# same colours as the placement picture
UNIT_COLOURS = {
    "u_coef_input": 0xe6781e,
    "u_dequantizer": 0xc82828,
    "u_chroma_from_luma": 0xdcaa00,
    "u_block_scheduler": 0x00aaaa,
    "u_butterfly_unit": 0x2878dc,
    "u_transpose_store": 0x783cc8,
    "u_pixel_store": 0x28a03c,
    "u_xyb_converter": 0x96c828,
    "u_apb_registers": 0xe650aa,
}
OTHER_COLOUR    = 0x8c8c8c
MACRO_COLOUR    = 0xf0f0f4
EDGE_COLOUR     = 0x202028
STRAP_COLOUR    = 0xffffff
CORE_COLOUR     = 0xe8e8e8
BACKGROUND      = "#ffffff"
CLOSING_UM      = 0.5
PIN_EDGE_UM     = 1.2
LEGEND_PITCH_UM = 11.0
MARGIN_UM       = 4.0

# =============================================================================
# Boxes
# =============================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")


def box(x1, y1, x2, y2):
    return pya.Box(pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu))


def hairline(x1, y1, x2, y2):
    """Centre line of a strap, which the view draws one pixel wide."""
    if x2 - x1 < y2 - y1:
        middle = (x1 + x2) / 2
        return box(middle - 0.01, y1, middle + 0.01, y2)
    middle = (y1 + y2) / 2
    return box(x1, middle - 0.01, x2, middle + 0.01)


cells = {unit: pya.Region() for unit in list(UNIT_COLOURS) + ["other"]}
macros = []
straps = pya.Region()
die = core = None
with open(tsv_file) as handle:
    for line in handle:
        kind, name, *corners = line.split("\t")
        x1, y1, x2, y2 = (float(value) for value in corners)
        if kind == "cell":
            cells[name].insert(box(x1, y1, x2, y2))
        elif kind == "macro":
            macros.append((name, x1, y1, x2, y2))
        elif kind == "strap":
            straps.insert(hairline(x1, y1, x2, y2))
        elif kind == "die":
            die = (x1, y1, x2, y2)
        elif kind == "core":
            core = (x1, y1, x2, y2)
if die is None or not macros:
    sys.exit(f"floorplan_image: no die or no macros in {tsv_file}")

# Each unit's cells are closed over gaps narrower than a micron, which the
# fill cells take in the layout, so that a unit reads as one patch.
closing = int(CLOSING_UM / layout.dbu)
for unit, region in cells.items():
    cells[unit] = region.sized(closing, closing // 2).sized(-closing, -(closing // 2))


def label(text, x, y, centred=True):
    shape = pya.DText(text, x, y)
    shape.font = 0
    shape.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
    shape.valign = pya.VAlign.VAlignCenter
    return shape.to_itype(layout.dbu)


# drawing layers, the last painted on top
shapes = {"core": [box(*core)], "other": [cells.pop("other")]}
shapes.update((unit, [region]) for unit, region in cells.items())
shapes.update(strap=[straps], macro=[], macro_edge=[], pin_edge=[], die=[box(*die)], text=[])

# macros, names and the pin edges
for name, x1, y1, x2, y2 in macros:
    text, side = name.split(":")
    shapes["macro"].append(box(x1, y1, x2, y2))
    shapes["macro_edge"].append(box(x1, y1, x2, y2))
    if side == "W":
        shapes["pin_edge"].append(box(x1, y1, x1 + PIN_EDGE_UM, y2))
    else:
        shapes["pin_edge"].append(box(x2 - PIN_EDGE_UM, y1, x2, y2))
    shapes["text"].append(label(text, (x1 + x2) / 2, (y1 + y2) / 2))

# legend in three columns under the die
entries = list(UNIT_COLOURS) + ["other", "strap", "macro"]
captions = {"other": "clock tree and buffers", "strap": "M7 straps", "macro": "macro, thick pin edge"}
column_width = (die[2] - die[0]) / 3
for position, entry in enumerate(entries):
    x = die[0] + (position % 3) * column_width + 2.0
    y = die[1] - LEGEND_PITCH_UM * (position // 3 + 1)
    swatch = box(x, y - 3.5, x + 10.0, y + 3.5)
    if entry == "strap":
        shapes["other"].append(swatch)
        shapes["strap"].append(hairline(x + 5.0, y - 3.5, x + 5.0, y + 3.5))
    elif entry == "macro":
        shapes["macro"].append(swatch)
        shapes["macro_edge"].append(swatch)
        shapes["pin_edge"].append(box(x + 10.0 - PIN_EDGE_UM, y - 3.5, x + 10.0, y + 3.5))
    else:
        shapes[entry].append(swatch)
    shapes["text"].append(label(captions.get(entry, entry), x + 14.0, y, centred=False))
rows = (len(entries) + 2) // 3
if title:
    rows += 1
    shapes["text"].append(label(title, die[0] + 2.0, die[1] - LEGEND_PITCH_UM * rows, centred=False))
bottom = die[1] - LEGEND_PITCH_UM * (rows + 0.5)

# =============================================================================
# Drawing
# =============================================================================

styles = {
    "core": (CORE_COLOUR, 0, 1),
    "strap": (STRAP_COLOUR, 2, 1),
    "macro": (MACRO_COLOUR, 0, 1),
    "macro_edge": (EDGE_COLOUR, 1, 1),
    "pin_edge": (EDGE_COLOUR, 0, 1),
    "die": (EDGE_COLOUR, 1, 2),
    "text": (EDGE_COLOUR, 0, 0),
}

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (name, items) in enumerate(shapes.items(), 1):
    index = layout.layer(number, 0)
    for item in items:
        top.shapes(index).insert(item)
    colour, pattern, line_width = styles.get(name, (UNIT_COLOURS.get(name, OTHER_COLOUR), 0, 1))
    props = pya.LayerPropertiesNode()
    props.source_layer = number
    props.source_datatype = 0
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = line_width
    view.insert_layer(view.end_layers(), props)

# Texts are drawn in the view's own font at one pixel size, whatever their
# size in the layout. Their layer has line width 0, because otherwise every
# text gets a mark at its origin.
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "3")
view.max_hier()

target = pya.DBox(die[0] - MARGIN_UM, bottom, die[2] + MARGIN_UM, die[3] + MARGIN_UM)
height = int(width * target.height() / target.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, target, False)

# generator note as a PNG text chunk after the header
note = b"Comment\0Generated by flow/floorplan_image.py (make picture-floorplan); " + title.encode("latin-1", "replace")
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xFFFFFFFF)
with open(png_file, "rb") as handle:
    image = handle.read()
header_end = 8 + 8 + struct.unpack(">I", image[8:12])[0] + 4
with open(png_file, "wb") as handle:
    handle.write(image[:header_end] + chunk + image[header_end:])
print(f"floorplan_image: {png_file} {width} x {height}")
