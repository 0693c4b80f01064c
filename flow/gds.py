import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file = os.path.abspath(layout_def)  # noqa: F821 (given by klayout -rd)
gds_file = os.path.abspath(layout_gds)  # noqa: F821 (given by klayout -rd)
lefs = [os.path.abspath(path) for name in ("TECH_LEF", "CELL_LEF", "MACRO_LEF") for path in os.environ[name].split()]
cell_gds = os.environ["CELL_GDS"].split()
macro_gds = os.environ["MACRO_GDS"].split()

# The SRAM's bit-cell kit has cells that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
top_metal2 = 134


def fail(message):
    print("gds: " + message)
    sys.exit(1)


# DEF WITH CELL ABSTRACTS
# The cells are left empty here, by their LEF names, and filled from the
# kit's GDS below.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(os.environ["LAYER_MAP"])
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != design:
    fail("the DEF's top cell is %s, not %s" % (top.name if top else "missing", design))

# CELL AND SRAM LAYOUTS
# The libraries' unused cells come in as further top cells and are dropped.
for path in cell_gds + macro_gds:
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or allowed_empty.match(cell.name):
        continue
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    fail("%d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))
if len(layout.top_cells()) != 1:
    fail("more than one top cell: " + ", ".join(cell.name for cell in layout.top_cells()))

# TOPMETAL2
# The chip draws TopMetal2 above the block, which draws none of its own.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer == top_metal2 and not top.begin_shapes_rec(layer_index).at_end():
        fail("shapes on TopMetal2 (%d/%d)" % (info.layer, info.datatype))

layout.write(gds_file)
print("gds: wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
