# ----------------------------------------------------------------------------
# route.tcl
# Detailed route of the globally routed block
# ----------------------------------------------------------------------------

source flow/corners.tcl
load_checkpoint 5_1_grt

set report $::env(REPORT_DIR)/5_2_drt

# ============================================================================
# Detailed route
# ============================================================================

# The global routes come with the checkpoint.
detailed_route \
    -output_drc      ${report}_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1

# ============================================================================
# Checks
# ============================================================================

check_antennas -report_file ${report}_antenna.txt
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slacks ${report}_slack.txt
report_design_area
report_checks -path_delay max -group_path_count 3 -format end   > ${report}_timing.txt
report_checks -path_delay min -group_path_count 3 -format end  >> ${report}_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> ${report}_timing.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> ${report}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${report}_timing.txt

# A route with violations is kept under another name for a look, and the
# stage fails.
set channel [open ${report}_drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all {violation type} $text]
if {!$violations && [string trim $text] ne ""} {
    error "route: ${report}_drc.rpt holds no violation that can be read"
}
puts "Detailed route: $violations violations"
if {$violations} {
    save_checkpoint 5_2_drt_violations
    error "route: $violations violations left after detailed routing"
}

save_checkpoint 5_2_drt
