# ----------------------------------------------------------------------------
# global_route.tcl
# Antenna diodes at the SRAMs, global route and repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/sram_clock.tcl
load_checkpoint 4_cts

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report $::env(REPORT_DIR)/5_1_grt

# ============================================================================
# Diodes at the SRAM edges
# ============================================================================

# The SRAM abstracts carry no antenna values, so the router cannot see a
# long wire into an SRAM input or out of an SRAM output. Every such net gets
# a diode, beside the SRAM pin for inputs and beside each load for outputs.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inward [expr {[$inst getOrient] eq "MX" ? 6 * $dbu : -6 * $dbu}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        # Tied pins get a tie cell of their own from the repair below, which
        # would leave the shared tie and its diode driving nothing.
        set driver [net_driver $net]
        if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xCenter] [expr {[$box yCenter] + $inward}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "Antenna: $diodes diodes at SRAM pins and their loads"
global_connect
detailed_placement
check_placement

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# Without -allow_congestion the router stops on edges that have no free
# track left, and the stage with it.
global_route -congestion_report_file ${report}_congestion.rpt \
    -congestion_iterations $::env(GRT_ITERATIONS) -verbose

estimate_parasitics -global_routing
report_corner_slacks ${report}_slack_first.txt

# ============================================================================
# Clock balance
# ============================================================================

# The tree was balanced on placement estimates, which read the long clock
# wires up to 0.1 ns slow and unevenly, so that the west quarter came out
# 0.1 ns early once routed. The global routes come within 0.05 ns of the
# extracted layout, so the quarters are balanced again on them and the
# SRAM chains aimed anew.
proc refresh_parasitics {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

global_route -start_incremental
balance_quarters
global_route -end_incremental

set flop_mean   [mean_clock_arrival sample_clk slow]
set sram_target [expr {$flop_mean - $::env(CTS_SRAM_EARLY)}]
set sram_reach  [expr {round($::env(CTS_SRAM_REACH) * $dbu)}]
set sram_tree   [tree_nets [[$block findBTerm sample_clk] getNet]]
puts [format "SRAM clock: registers at %.3f ns, SRAM pins aimed at %.3f ns" $flop_mean $sram_target]
global_route -start_incremental
foreach iterm [sram_clock_pins] {
    aim_sram $iterm
}
global_route -end_incremental

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) \
    -max_wire_length $::env(GRT_MAX_WIRE)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(GRT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================

global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_antennas -report_file ${report}_antenna.txt
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_corner_slacks ${report}_slack.txt
report_design_area
report_checks -path_delay max -group_path_count 3 -format end   > ${report}_timing.txt
report_checks -path_delay min -group_path_count 3 -format end  >> ${report}_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> ${report}_timing.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> ${report}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${report}_timing.txt

# Edges over the adjusted capacity, each with free tracks left, from the
# last route's congestion report
set channel [open ${report}_congestion.rpt]
set text [read $channel]
close $channel
set crowded [regexp -all {violation type} $text]
if {!$crowded && [string trim $text] ne ""} {
    error "global_route: ${report}_congestion.rpt holds no edge that can be read"
}
puts "Global route: $crowded gcell edges over the adjusted capacity"

lassign [corner_slack slow max] worst
if {$worst < $::env(GRT_MIN_SLACK)} {
    error "global_route: setup slack $worst ns at the slow corner, under $::env(GRT_MIN_SLACK) ns, so detailed routing would not close"
}

save_checkpoint 5_1_grt
