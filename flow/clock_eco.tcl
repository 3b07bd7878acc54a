# ----------------------------------------------------------------------------
# clock_eco.tcl
# Clock tree balance and hold repair on the routed block
# ----------------------------------------------------------------------------

source flow/corners.tcl
source flow/sram_clock.tcl
load_checkpoint 5_2_drt

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)/5_3_eco

# The tree was balanced on estimates, and at the slow corner's maximum RC
# the sinks behind weak, long branches come up to 0.14 ns late. The
# balance here reads the routed wires as sign-off does, from the corners'
# extraction of this stage.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_drt_$corner.spef
}

# ============================================================================
# Register leaves of the sample clock
# ============================================================================

# The sample clock's registers, by the tree buffer that drives them
set leaves {}
foreach pin [all_registers -clock [get_clocks sample_clk] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set driver [net_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    dict lappend leaves [$driver getName] $pin
}
puts "Clock balance: [dict size $leaves] register leaves"

# The SDC derates every clock path delay by the same 5%, so the late slow
# arrival over 1.05 is the arrival that the clock check reads.
set late_derate 1.05
proc leaf_arrival {leaf} {
    global leaves late_derate
    set pin [lindex [dict get $leaves $leaf] 0]
    return [expr {[get_property $pin arrival_max_rise] / $late_derate}]
}

# A buffer of the tree that the builder made may be resized, and the
# search goes up through clock gates, which keep their size. The trunk,
# spine, quarter roots and SRAM chains are placed by hand and stay.
proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc tree_parent {inst} {
    set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
        return ""
    }
    set parent [net_driver [$input getNet]]
    if {$parent eq "" || !([string match clkbuf_* [$parent getName]] || [is_gate $parent])} {
        return ""
    }
    return $parent
}

# Leaves below each tree buffer
set below {}
dict for {leaf pins} $leaves {
    set inst [$block findInst $leaf]
    while {$inst ne ""} {
        dict lappend below [$inst getName] $leaf
        set inst [tree_parent $inst]
    }
}

# Distance of an arrival from the band, summed over leaves
proc excess {names} {
    set total 0.0
    foreach leaf $names {
        set arrival [leaf_arrival $leaf]
        set total [expr {$total + max(0.0, $arrival - $::env(ECO_CLOCK_LATEST))
                                + max(0.0, $::env(ECO_CLOCK_EARLIEST) - $arrival)}]
    }
    return $total
}

proc worst_slew {leaf} {
    global leaves
    set worst 0.0
    foreach pin [dict get $leaves $leaf] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# ============================================================================
# Balance
# ============================================================================

# Depth of each resizable buffer below its quarter root or clock gate
set depth {}
dict for {name names} $below {
    set level 0
    set inst [$block findInst $name]
    while {[set inst [tree_parent $inst]] ne ""} {
        incr level
    }
    dict lappend depth $level $name
}

# Each buffer, from the root side down, takes the size that brings the
# leaves below its parent nearest the band, as long as no leaf's clock
# slew passes the limit. Siblings share that scope, because a new size
# changes the load on their common net.
set sizes $::env(ECO_CLOCK_SIZES)
set resized {}
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    set changes 0
    foreach level [lsort -integer [dict keys $depth]] {
        foreach name [dict get $depth $level] {
            set inst   [$block findInst $name]
            if {[is_gate $inst]} {
                continue
            }
            set parent [tree_parent $inst]
            set scope  [dict get $below [expr {$parent eq "" ? $name : [$parent getName]}]]
            set start  [excess $scope]
            if {$start == 0.0} {
                continue
            }
            set master [[$inst getMaster] getName]
            set best   $master
            set best_gain 0.0005
            foreach size $sizes {
                if {$size eq $master} {
                    continue
                }
                $inst swapMaster [[ord::get_db] findMaster $size]
                set gain [expr {$start - [excess $scope]}]
                if {$gain > $best_gain
                    && [tcl::mathfunc::max {*}[lmap leaf [dict get $below $name] {worst_slew $leaf}]]
                       <= $::env(ECO_CLOCK_SLEW)} {
                    set best_gain $gain
                    set best $size
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            if {$best ne $master} {
                dict set resized $name $best
                incr changes
            }
        }
    }
    set arrivals [lmap leaf [dict keys $leaves] {leaf_arrival $leaf}]
    puts [format "Clock balance: round %d resized %d buffers, leaves at %.3f to %.3f ns" $round $changes \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {!$changes} {
        break
    }
}

# ============================================================================
# Leaf sizes for power
# ============================================================================

# From the earliest up, each register leaf takes the smallest size that
# keeps its registers and its siblings' in the band, within the slew limit.
# The trunk, spine and quarter buffers keep their sizes, since a slower one
# would move every sink below it.
set downsized 0
if {$::env(ECO_CLOCK_POWER)} {
    foreach entry [lsort -real -index 1 [lmap leaf [dict keys $leaves] {list $leaf [leaf_arrival $leaf]}]] {
        set leaf   [lindex $entry 0]
        set inst   [$block findInst $leaf]
        set master [[$inst getMaster] getName]
        set index  [lsearch -exact $sizes $master]
        if {$index <= 0} {
            continue
        }
        set parent [tree_parent $inst]
        set scope  [dict get $below [expr {$parent eq "" ? $leaf : [$parent getName]}]]
        set start  [excess $scope]
        set best   $master
        foreach size [lrange $sizes 0 [expr {$index - 1}]] {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[excess $scope] <= $start + 1e-6 && [worst_slew $leaf] <= $::env(ECO_CLOCK_SLEW)} {
                set best $size
                break
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $master} {
            dict set resized $leaf $best
            incr downsized
        }
    }
}
puts "Clock balance: $downsized register leaves sized down"

foreach entry [lrange [lsort -real -decreasing -index 1 [lmap leaf [dict keys $leaves] {list $leaf [leaf_arrival $leaf]}]] 0 9] {
    lassign $entry leaf arrival
    set chain {}
    set inst [$block findInst $leaf]
    while {$inst ne ""} {
        lappend chain "[$inst getName]:[[$inst getMaster] getName]"
        set inst [tree_parent $inst]
    }
    puts [format "Clock balance: late leaf %.3f ns %s" $arrival [join $chain " < "]]
}
set arrivals [lmap leaf [dict keys $leaves] {leaf_arrival $leaf}]
puts [format "Clock balance: %d buffers resized, leaves at %.3f to %.3f ns" [dict size $resized] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAM chains are aimed again at the balanced registers, by the size
# of their last buffer, and of their first where that is not enough. The
# routed chains come up to 0.04 ns later against the registers than global
# route estimated (runs 14 and 16), so a pin can also be left early by more
# than ECO_SRAM_STEP, where only a step buffer at the pin brings it to its
# aim, with the launch sized again for it; the step goes in inside the
# incremental route below, which wires it.
# Its own short net has no extracted values, so its pin reads a few
# picoseconds early until the final extraction.
proc refresh_parasitics {} {}

set total 0.0
set count 0
dict for {leaf pins} $leaves {
    set total [expr {$total + [leaf_arrival $leaf] * [llength $pins]}]
    incr count [llength $pins]
}
set flop_mean   [expr {$total / $count}]
set sram_target [expr {$flop_mean - $::env(ECO_SRAM_EARLY)}]
puts [format "SRAM clock: registers at %.3f ns, SRAM pins aimed at %.3f ns" $flop_mean $sram_target]
report_corner_slacks ${report}_slack_balanced.txt
global_route -start_incremental
foreach iterm [sram_clock_pins] {
    set chain [sram_chain $iterm]
    foreach inst $chain {
        $inst setDoNotTouch 0
    }
    size_tail $iterm [lindex $chain end]
    if {abs([sram_arrival $iterm] - $sram_target) > 0.02 && [llength $chain] > 1} {
        size_ends $iterm [lindex $chain 0] [lindex $chain end]
    }
    set early [expr {$sram_target - [sram_arrival $iterm]}]
    if {$early > $::env(ECO_SRAM_STEP)} {
        set head [[lindex $chain 0] getMaster]
        set step [add_step $iterm]
        size_ends $iterm [lindex $chain 0] $step
        if {abs([sram_arrival $iterm] - $sram_target) >= $early} {
            remove_buffers [get_cells [$step getName]]
            [lindex $chain 0] swapMaster $head
            size_tail $iterm [lindex $chain end]
        }
    }
    foreach inst [sram_chain $iterm] {
        $inst setDoNotTouch 1
    }
    set arrival [sram_arrival $iterm]
    puts [format "SRAM clock: %-36s %.3f ns, %.3f ns ahead of the registers, %d buffers, slew %.3f ns" \
        [[$iterm getInst] getName] $arrival [expr {$flop_mean - $arrival}] [llength [sram_chain $iterm]] \
        [chain_slew $iterm]]
}

# ============================================================================
# config_clk insertion
# ============================================================================

# The placement estimate read the config_clk tree 0.09 ns early (run 23),
# so the delay cells at its root are set again on the routed wires. A cell is
# removed or added while the registers' mean misses ECO_CONFIG_TARGET by
# more than half a cell, and cells are then swapped between the two delay
# cells of one footprint while that brings the mean closer.
set config_pins [all_registers -clock [get_clocks config_clk] -clock_pins -edge_triggered]
proc config_mean {} {
    global config_pins late_derate
    set total 0.0
    foreach pin $config_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise] / $late_derate}]
    }
    return [expr {$total / [llength $config_pins]}]
}

proc config_cells {} {
    return [lmap inst [[ord::get_db_block] getInsts] \
        {expr {[string match clock_config* [$inst getName]] ? $inst : [continue]}}]
}

set config_target [expr {$::env(ECO_CONFIG_TARGET)}]
set config_step   $::env(ECO_CONFIG_STEP)
lassign $::env(ECO_CONFIG_CELLS) config_fast config_slow
set config_net    [[$block findBTerm config_clk] getNet]
set config_box    [[lindex [[$block findBTerm config_clk] getBPins] 0] getBBox]
set config_x      [expr {double([$config_box xMin]) / [$block getDefUnits] - $::env(CTS_CONFIG_INSET)}]
set config_y      [expr {double([$config_box yCenter]) / [$block getDefUnits]}]
set mean [config_mean]
puts [format "config_clk: %d delay cells, mean arrival %.3f ns on the routed wires" [llength [config_cells]] $mean]

for {set round 0} {abs($mean - $config_target) > $config_step / 2} {incr round} {
    if {$round >= $::env(CTS_CONFIG_STAGES)} {
        error [format "clock_eco: config_clk at %.3f ns after %d changes" $mean $round]
    }
    if {$mean > $config_target} {
        set inst [lindex [config_cells] end]
        $inst setDoNotTouch 0
        remove_buffers [get_cells [$inst getName]]
    } else {
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $config_fast -net [$config_net getName] \
            -location [list $config_x $config_y] -buffer_name clock_config -net_name clock_config]]
        $inst setDoNotTouch 1
    }
    set mean [config_mean]
}

foreach inst [config_cells] {
    set from [expr {$mean > $config_target ? $config_slow : $config_fast}]
    set to   [expr {$mean > $config_target ? $config_fast : $config_slow}]
    if {[[$inst getMaster] getName] ne $from} {
        continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $to]
    set swapped [config_mean]
    if {abs($swapped - $config_target) >= abs($mean - $config_target)} {
        $inst swapMaster [[ord::get_db] findMaster $from]
        $inst setDoNotTouch 1
        break
    }
    $inst setDoNotTouch 1
    set mean $swapped
}
puts [format "config_clk: %d delay cells (%s), mean arrival %.3f ns" [llength [config_cells]] \
    [join [lsort [lmap inst [config_cells] {[$inst getMaster] getName}]] " "] $mean]

# ============================================================================
# Setup and hold repair and routing
# ============================================================================

# Setup is repaired on the extracted wires, where long nets read their real
# delay, then cells off the critical paths are sized down for power as far
# as their own margin allows, and then hold is repaired, since the earlier
# branches launch earlier. The changed nets are routed after all three.
detailed_placement
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {$::env(ECO_POWER_RECOVER) > 0} {
    repair_timing -recover_power $::env(ECO_POWER_RECOVER) -setup_margin $::env(ECO_POWER_MARGIN)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

detailed_route \
    -output_drc      ${report}_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1

set channel [open ${report}_drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all {violation type} $text]
if {!$violations && [string trim $text] ne ""} {
    error "clock_eco: ${report}_drc.rpt holds no violation that can be read"
}
puts "Clock ECO route: $violations violations"
if {$violations} {
    save_checkpoint 5_3_eco_violations
    error "clock_eco: $violations violations left after routing"
}
check_antennas -report_file ${report}_antenna.txt

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slacks ${report}_slack.txt
report_design_area
report_checks -path_delay max -group_path_count 3 -format end   > ${report}_timing.txt
report_checks -path_delay min -group_path_count 3 -format end  >> ${report}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${report}_timing.txt

set channel [open ${report}_resized.txt w]
dict for {name size} $resized {
    puts $channel "$name $size"
}
close $channel

save_checkpoint 5_3_eco
