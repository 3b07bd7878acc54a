# ----------------------------------------------------------------------------
# merge_gds.py
# GDS of the routed block from DEF and cells
# ----------------------------------------------------------------------------

# Run as: klayout -b -zz -r flow/merge_gds.py -rd def_file=ROUTED.def -rd out=OUT.gds

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACRO_NAMES"].split()
cell_gds = os.environ["GDS_FILES"].split()

# ============================================================================
# Reader set-up
# ============================================================================

# Every path is given in full, because the technology's own LEF and map
# paths count from the DEF's folder and a miss only warns.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 2

# ============================================================================
# Merge
# ============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"merge_gds: {len(top)} top cells in the DEF")
top = top[0]

# Every cell placed in the block must have taken its layout from the GDS.
empty = []
used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
for index in used:
    cell = layout.cell(index)
    if cell.bbox().empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(empty)))

layout.write(out)
print(f"merge_gds: {top.name} with {len(used)} cell types written to {out}")
