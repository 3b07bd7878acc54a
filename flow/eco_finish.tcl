# ----------------------------------------------------------------------------
# eco_finish.tcl
# Final checkpoint and reports of the metal-only ECO
# ----------------------------------------------------------------------------

source flow/corners.tcl

# The read-back of the patched DEF, with the spares' dont_touch set again.
# The DEF is the release's layout as it stands, so it is not written again.
set ::clock_tree_built 1
read_db $::env(ECO_DIR)/6_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)
read_constraints

set report $::env(REPORT_DIR)/6_final
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slacks ${report}_slack.txt
report_design_area
report_cell_usage > ${report}_area.txt
report_checks -path_delay max -group_path_count 3 -format end   > ${report}_timing.txt
report_checks -path_delay min -group_path_count 3 -format end  >> ${report}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${report}_timing.txt
check_antennas -report_file ${report}_antenna.txt

write_db $::env(BUILD_DIR)/6_final.odb
write_verilog $::env(BUILD_DIR)/6_final.v
