# GDS from the routed DEF, with the cells', SRAMs' and partition's GDS
# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF
#   -rd lef_files="LEF ..." -rd gds_files="GDS ..." -rd out_file=GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF options
# The LEFs are named by absolute path, because the technology file's
# own LEF paths count from the DEF's folder and a DEF read from elsewhere
# would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell views
# The DEF reader leaves each cell as its LEF outline and pins. Those are
# cleared and the GDS cells of the same names take their place, except for
# the vias that the reader generated. The partition's GDS brings the same
# cells and vias again, so a cell read twice is replaced, not added to.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    print(f"gds: reading {path}")
    layout.read(path, gds_options)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Checks
# A cell still empty has no GDS of its own. The SRAMs' bit-cell kit has a
# few such placeholders by design, which are allowed.
allowed_empty = ("RM_IHPSG13_1P_BITKIT_", "RM_IHPSG13_2P_BITKIT_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        print(f"gds: cell {cell.name} has no GDS")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

# The GDS header and each structure carry a time stamp, which is written as
# zero, so that a GDS rebuilt from the same database is byte-identical.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"gds: wrote {out_file} with {errors} errors")
sys.exit(1 if errors else 0)
