# ----------------------------------------------------------------------------
# finish.tcl
# Fill cells, supply connections and the final checkpoint
# ----------------------------------------------------------------------------

source flow/corners.tcl
load_checkpoint 5_3_eco

set report $::env(REPORT_DIR)/6_final

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only, because the decap cells break the Metal1 spacing rule.
filler_placement $::env(FILL_CELLS)
global_connect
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

save_checkpoint 6_final
write_verilog $::env(BUILD_DIR)/6_final.v
