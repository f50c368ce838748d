# -----------------------------------------------------------------------------
# write_gds.py : stream the final DEF to GDS with KLayout
# -----------------------------------------------------------------------------
"""klayout -zz -r flow/write_gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=TOP

Reads the DEF with the kit's KLayout technology (layer map and reader
options) and the derived seven-layer technology LEF, then replaces each cell
abstract by the kit's GDS cell. Cells stay instances. A cell with no GDS is
an error unless it is a macro, which is left empty as a black box. Paths come
from the flow's environment (KIT, TECH_LEF, CELL_LEFS, MACRO_LEFS,
CELL_GDS)."""

import os
import sys

import pya

arguments = {name: globals().get(name) for name in ("def_file", "gds_file", "top")}
if None in arguments.values():
    sys.exit(__doc__)

errors = []

# =============================================================================
# Read the DEF
# =============================================================================

technology = pya.Technology()
technology.load(os.path.join(os.environ["KIT"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, which
# loses the vias of a DEF read from anywhere else, so the LEFs are given
# here by absolute path. Placement blockages and regions are not mask data.
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(arguments["def_file"], options)
top = layout.cell(arguments["top"])
if top is None:
    sys.exit(f"write_gds: no cell {arguments['top']} in {arguments['def_file']}")

# =============================================================================
# Merge the cell layouts
# =============================================================================

macros = set()
for path in os.environ["MACRO_LEFS"].split():
    with open(path) as handle:
        macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))

# Vias from the DEF keep their geometry; every other cell is the kit's.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(arguments["top"])
stream_top.copy_tree(top)

# =============================================================================
# Checks
# =============================================================================

empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
black_boxes = [name for name in empty if name in macros]
missing = [name for name in empty if name not in macros]
if missing:
    errors.append(f"cells with no GDS: {' '.join(missing)}")
orphans = [cell.name for cell in stream.each_cell()
           if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    errors.append(f"orphan cells: {' '.join(orphans)}")
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    errors.append("no via cells came from the DEF")

instances = stream_top.child_instances()
print(f"write_gds: {instances} instances, {stream.cells()} cells, {vias} via cells, "
      f"black boxes {' '.join(black_boxes) or 'none'}")
for message in errors:
    print(f"write_gds: error: {message}")
if errors:
    sys.exit(1)

stream.write(arguments["gds_file"])
print(f"write_gds: wrote {arguments['gds_file']}")
