# ----------------------------------------------------------------------------
# cts.tcl
# Clock trunk, spine and trees, then timing repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/sram_clock.tcl
load_checkpoint 3_place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
estimate_parasitics -placement

# ============================================================================
# Sinks of the sample clock
# ============================================================================

set sample_net [[$block findBTerm sample_clk] getNet]

# The placer leaves clock gates up to 2.7 mm from their registers, and the
# tree builder then moves them beside the registers, so that a gate hung on
# one quarter's tree feeds registers in another across the strip. Each gate
# goes to the centre of its registers first, and is sorted into the quarter
# by that place.
set gates 0
foreach iterm [$sample_net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            set box [[$load getInst] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {![llength $xs]} {
        continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr gates
}
detailed_placement
puts "Clock gates: $gates moved to the centre of their registers"
set core       [$block getCoreArea]
set core_west  [expr {double([$core xMin]) / $dbu}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set middle_x   [expr {($core_west + $core_east) / 2}]
set middle_y   [expr {double([[[lindex [[$block findBTerm sample_clk] getBPins] 0] getBBox] yCenter]) / $dbu}]

# The SRAM clock pins leave the net until the tree stands, and are then
# hung on it at their early arrival.
set sram_pins {}
set sinks     {}
foreach iterm [$sample_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
        $iterm disconnect
    } else {
        lappend sinks $iterm
    }
}
puts "Clock sinks: [llength $sinks] cells and [llength $sram_pins] SRAMs on sample_clk"

# ============================================================================
# Trunk from the west pin to the middle
# ============================================================================

set spine_cell   $::env(CTS_SPINE_CELL)
set trunk_stages $::env(CTS_TRUNK_STAGES)
set spine_cells  {}

set net $sample_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set x [expr {$core_west + 2.0 + ($middle_x - $core_west - 2.0) * $stage / ($trunk_stages - 1)}]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $spine_cell -net [$net getName] \
        -location [list $x $middle_y] -buffer_name clock_trunk -net_name clock_trunk]]
    lappend spine_cells [$inst getName]
    set net [[$inst findITerm X] getNet]
}
set trunk_net $net

# ============================================================================
# Spine over both halves
# ============================================================================

# A branch is a chain of buffers along the middle of the strip, placed at
# the given x, that drives the given pins.
proc branch {net pins xs name} {
    global spine_cell spine_cells middle_y
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $spine_cell \
        -load_pins [get_pins [lmap iterm $pins {pin_name $iterm}]] \
        -location [list [lindex $xs 0] $middle_y] -buffer_name $name -net_name $name]]
    lappend spine_cells [$inst getName]
    set net [[$inst findITerm X] getNet]
    foreach x [lrange $xs 1 end] {
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $spine_cell -net [$net getName] \
            -location [list $x $middle_y] -buffer_name $name -net_name $name]]
        lappend spine_cells [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# The strip is cut in quarters. Each half is fed from the middle through
# a stage halfway out, and splits at its centre into its two quarters, so
# that every quarter root lies the same distance along the spine from the
# middle, behind the same number of stages.
set quarter [expr {($core_east - $core_west) / 4}]
set half_x  [list [expr {$middle_x - $quarter}] [expr {$middle_x + $quarter}]]
set quarter_x {}
foreach center $half_x {
    lappend quarter_x [expr {$center - $quarter / 2}] [expr {$center + $quarter / 2}]
}

set by_quarter {}
foreach iterm $sinks {
    set x [expr {double([[[$iterm getInst] getBBox] xCenter]) / $dbu}]
    dict lappend by_quarter [expr {min(3, max(0, int(($x - $core_west) / $quarter)))}] $iterm
}

foreach side {0 1} {
    set west_index [expr {2 * $side}]
    set east_index [expr {2 * $side + 1}]
    set center [lindex $half_x $side]
    set half_net [branch $trunk_net \
        [concat [dict get $by_quarter $west_index] [dict get $by_quarter $east_index]] \
        [list $middle_x [expr {($middle_x + $center) / 2}]] clock_spine]
    foreach index [list $west_index $east_index] {
        branch $half_net [dict get $by_quarter $index] [list $center [lindex $quarter_x $index]] clock_quarter
        puts [format "Clock quarter %d: %5d sinks from x %.0f um" $index \
            [llength [dict get $by_quarter $index]] [lindex $quarter_x $index]]
    }
}

# ============================================================================
# Trees
# ============================================================================

# The builder keeps the trunk and spine, and grows the quarter trees, the
# gated branches and the config_clk tree below them.
set_dont_touch [get_cells $spine_cells]
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew             $::env(CTS_MAX_SKEW)

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ============================================================================
# config_clk insertion
# ============================================================================

# The config_clk tree is small and reaches its registers about 1.1 ns after
# the pin, below the insertion window that the chip balances the column
# with. Delay cells at its root bring the mean arrival into the window.
set config_term  [$block findBTerm config_clk]
set config_net   [$config_term getNet]
set config_box   [[lindex [$config_term getBPins] 0] getBBox]
set config_x     [expr {double([$config_box xMin]) / $dbu - $::env(CTS_CONFIG_INSET)}]
set config_y     [expr {double([$config_box yCenter]) / $dbu}]
set config_cells {}
set config_mean  [mean_clock_arrival config_clk slow]
puts [format "config_clk: mean arrival %.3f ns before its delay cells" $config_mean]

while {$config_mean < $::env(CTS_CONFIG_TARGET)} {
    if {[llength $config_cells] >= $::env(CTS_CONFIG_STAGES)} {
        error [format "cts: config_clk at %.3f ns after %d delay cells" $config_mean [llength $config_cells]]
    }
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_CONFIG_CELL) -net [$config_net getName] \
        -location [list $config_x $config_y] -buffer_name clock_config -net_name clock_config]]
    lappend config_cells [$inst getName]
    estimate_parasitics -placement
    set config_mean [mean_clock_arrival config_clk slow]
}
set_dont_touch [get_cells $config_cells]
puts [format "config_clk: %d delay cells, mean arrival %.3f ns" [llength $config_cells] $config_mean]

# ============================================================================
# SRAM clock pins
# ============================================================================

proc refresh_parasitics {} {
    estimate_parasitics -placement
}

set flop_mean   [mean_clock_arrival sample_clk slow]
set sram_target [expr {$flop_mean - $::env(CTS_SRAM_EARLY)}]
set sram_reach  [expr {round($::env(CTS_SRAM_REACH) * $dbu)}]
set sram_tree   [tree_nets $sample_net]
puts [format "SRAM clock: registers at %.3f ns, SRAM pins aimed at %.3f ns" $flop_mean $sram_target]

# Each SRAM pin gets a chain of its own, launched beside the latest tree
# net nearby that arrives early enough.
foreach iterm $sram_pins {
    set feed ""
    set feed_arrival -1e9
    foreach candidate [feeds $iterm] {
        lassign $candidate net arrival
        if {$arrival + $::env(CTS_SRAM_DELAY) <= $sram_target + 0.02 && $arrival > $feed_arrival} {
            set feed $net
            set feed_arrival $arrival
        }
    }
    if {$feed eq ""} {
        error "cts: no tree net within reach of [[$iterm getInst] getName]"
    }
    $iterm connect $feed
    lassign [[net_driver $feed] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_SRAM_CELL) -load_pins [get_pins [pin_name $iterm]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_sram -net_name clock_sram
    aim_sram $iterm
}
set_dont_touch [get_cells clock_sram*]

# The spare flops are kept from here on. Set earlier, dont_touch would stop
# the tree builder.
set spare_flops [get_cells -quiet spare_*_sdfrbp_1_*]
if {![llength $spare_flops]} {
    error "cts: no spare flops"
}
set_dont_touch $spare_flops

# ============================================================================
# Repair
# ============================================================================

read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Setup repair moves the registers' mean a little, so the SRAM chains are
# aimed again.
set flop_mean   [mean_clock_arrival sample_clk slow]
set sram_target [expr {$flop_mean - $::env(CTS_SRAM_EARLY)}]
foreach iterm [sram_clock_pins] {
    aim_sram $iterm
}
repair_timing -hold  -hold_margin  $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
save_checkpoint 4_cts

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $::env(REPORT_DIR)/4_cts
foreach corner {slow fast} {
    report_clock_latency -scene $corner -digits 3 > ${report}_clocks_$corner.txt
}
report_corner_slacks ${report}_slack.txt
report_design_area
report_checks -path_delay max -group_path_count 3 -format end   > ${report}_timing.txt
report_checks -path_delay min -group_path_count 3 -format end  >> ${report}_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> ${report}_timing.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> ${report}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${report}_timing.txt

