# =============================================================================
# merge_gds.py: final GDS from the DEF and the cell layouts
# =============================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["FLOW_DEF"]
gds_file = os.environ["FLOW_GDS"]
top_name = os.environ.get("FLOW_DESIGN", "iecc")

# The register files are black boxes with no layout of their own.
allowed_empty = re.compile(r"fakeregfile_.*")

lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
)]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]

# The technology's LEF paths count from the DEF's folder, so the LEF files
# are named with full paths here; without them the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("merge: no cell %s in %s" % (top_name, def_file))

# Cells drawn from LEF are emptied and filled again from the cell libraries.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("merge: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("merge: cell %s is placed nowhere" % cell.name)
        errors += 1
if errors:
    sys.exit("merge: %d errors" % errors)

merged.write(gds_file)
print("merge: wrote %s, %d cells" % (gds_file, merged.cells()))
