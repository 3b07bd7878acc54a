# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and detailed placement
# ----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_3_pdn

# Scan enable is constant under case analysis in both modes, so repair
# would leave its net of every scan flop unbuffered. Free it for this stage.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Spares and global placement
# ============================================================================

source flow/spares.tcl

set timing_driven [expr {$::env(PLACE_TIMING) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl
source flow/reset_tree.tcl

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_checkpoint 3_place
