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
# Spares, SRAM capture registers and global placement
# ============================================================================

source flow/spares.tcl
source flow/macro_capture.tcl
place_macro_capture

set timing_driven [expr {$::env(PLACE_TIMING) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY)
release_macro_capture

source flow/scan_stitch.tcl
source flow/reset_tree.tcl

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs

# config_rst_n clears both stages of its synchronizer straight from its
# input buffer (sample_rst_n enters its synchronizer as data). That removal
# check is read in shift mode alone: the func constraints, which every repair
# of this flow loads, drop it. A delay cell before the two pins therefore
# keeps its margin by construction (run 17 read 0.049 ns at the fast corner
# with none, where the other hold paths kept 0.07 ns); the recovery side of
# the same pins has the whole period or more in both modes.
foreach port {config_rst_n} {
    set buffer [[lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0] getInst]
    set pins {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend pins [get_pins "[[$iterm getInst] getName]/RESET_B"]
        }
    }
    if {[llength $pins] != 2} {
        error "place: $port clears [llength $pins] register pins straight from its buffer, not its synchronizer's 2"
    }
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(RESET_PORT_DELAY_CELL) -load_pins $pins \
        -buffer_name reset_port_delay -net_name reset_port_delay]]
    $delay setDoNotTouch 1
    puts "Reset port: $port reaches [llength $pins] synchronizer pins through [$delay getName]"
}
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
