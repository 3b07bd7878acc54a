# ----------------------------------------------------------------------------
# report.tcl
# Timing, congestion and utilization after placement
# ----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 3_place

set mode   [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set prefix $::env(REPORT_DIR)/3_place

estimate_parasitics -placement

# ============================================================================
# Timing at the slow corner
# ============================================================================

set timing ${prefix}_timing_$mode.txt
report_worst_slack -max -digits 3                         > $timing
report_wns -digits 3                                      >> $timing
report_tns -digits 3                                      >> $timing
report_worst_slack -min -digits 3                         >> $timing
report_tns -min -digits 3                                 >> $timing
report_checks -path_delay max -group_path_count 3 -format end >> $timing
report_checks -path_delay min -group_path_count 3 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose                                      >> $timing

# ============================================================================
# Utilization and congestion
# ============================================================================

# The global route gives the congestion estimate and is not saved. Both
# depend on the layout alone, so the func run writes them.
if {$mode eq "func"} {
    report_design_area  > ${prefix}_area.txt
    report_cell_usage  >> ${prefix}_area.txt
    tee -file ${prefix}_congestion.txt {
        global_route -allow_congestion -verbose -congestion_report_file ${prefix}_congestion.rpt
    }
}
