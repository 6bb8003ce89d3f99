# GDS of ccd_top from the routed DEF, the block's GDS and the kit's cell layouts
# Run: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd block_lef=LEF -rd block_gds=GDS -r flow/top/gds.py

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "ccd_top"
block_name = "ccd"

# Read the DEF with the kit's LEF views and the block's abstract, paths given in full
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + [os.path.abspath(block_lef)]
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")
if layout.cell(block_name) is None:
    sys.exit(f"gds: no cell {block_name} in {def_file}")

# Empty the LEF views of the cells and the block, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from the kit's cell layouts
gds_dir = os.path.join(platform, "gds")
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Fill the block from its own GDS
# Its cells of the kit and its vias carry the same names and layouts as the top's, so the block's copies replace them.
print(f"gds: reading {block_gds}")
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block_gds, block_options)
if layout.cell(block_name).is_empty():
    sys.exit(f"gds: {block_name} is empty after reading {block_gds}")

# Copy the design alone into a new layout
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Check that every cell has a layout; the block's SRAMs are abstracts without one, as in the block's own GDS
errors = 0
allowed = re.compile(r"fakeregfile_")
for cell in result.each_cell():
    if cell.name != top_name and cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty abstract")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {top_name}")
        errors += 1
    if "$" in cell.name:
        print(f"gds: ERROR {cell.name} is a second copy of a cell")
        errors += 1

result.write(gds_file)
print(f"gds: wrote {gds_file}, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
