# ----------------------------------------------------------------------------
# sram_clock.tcl
# Quarter balance and early SRAM clock chains
# ----------------------------------------------------------------------------

# The caller sets sram_target (ns at the slow corner), sram_reach (dbu) and
# the proc refresh_parasitics, which brings the wire values up to date.

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Midway between the early and the late arrival of the rising edge
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(sample_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram_clock: no rising sample_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc sram_arrival {iterm} {
    return [clock_arrival [get_pins [pin_name $iterm]] slow]
}

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_arrival [get_pins [pin_name $iterm]] slow]
        }
    }
    error "sram_clock: [$net getName] has no driver"
}

# Nets of the ungated tree below ROOT in the polarity of the root, each
# with its driver, leaving out the SRAM chains themselves
proc tree_nets {root} {
    set found {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [string match clock_sram* [$inst getName]]
                || [$master findMTerm CLK] ne "NULL"} {
                continue
            }
            foreach {pin flip} {X 0 Y 1} {
                set output [$inst findITerm $pin]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set polarity [expr {$inverted ^ $flip}]
                if {!$polarity} {
                    lappend found [list [$output getNet] $output]
                }
                lappend queue [$output getNet] $polarity
            }
        }
    }
    return $found
}

# Tree nets within reach of an SRAM pin that have room for one more load,
# each with the arrival at its driver. KEEP stays a candidate when full.
proc feeds {iterm {keep ""}} {
    global sram_tree sram_reach
    set box [$iterm getBBox]
    set found {}
    foreach entry $sram_tree {
        lassign $entry net driver
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - [$box xCenter]) + abs($y - [$box yCenter]) > $sram_reach} {
            continue
        }
        if {$net ne $keep && [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
            continue
        }
        lappend found [list $net [clock_arrival [get_pins [pin_name $driver]] slow]]
    }
    return $found
}

# An SRAM chain is a launch buffer beside its feed, which drives the long
# wire to the SRAM, and step buffers beside the SRAM pin. Returns the chain
# from the launch to the SRAM.
proc sram_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clock_sram* [$driver getName]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} {
        error "sram_clock: [pin_name $iterm] has no chain of its own"
    }
    return $chain
}

# Hangs the launch on the feed whose arrival, plus what the chain takes,
# comes nearest the aim, and moves it beside that feed's driver.
proc pick_feed {iterm launch} {
    global sram_target
    set feed  [[$launch findITerm A] getNet]
    set chain [expr {[sram_arrival $iterm] - [driver_arrival $feed]}]
    set best  $feed
    set best_error 1e9
    foreach candidate [feeds $iterm $feed] {
        lassign $candidate net arrival
        if {abs($arrival + $chain - $sram_target) < $best_error} {
            set best_error [expr {abs($arrival + $chain - $sram_target)}]
            set best $net
        }
    }
    if {$best ne $feed} {
        [$launch findITerm A] disconnect
        [$launch findITerm A] connect $best
        $launch setLocation {*}[[net_driver $best] getLocation]
        refresh_parasitics
    }
}

# Worst slew along a chain at the slow corner: at the SRAM pin and at the
# input of every cell after the launch.
proc chain_slew {iterm} {
    set worst [get_property [get_pins [pin_name $iterm]] slew_max]
    foreach inst [lrange [sram_chain $iterm] 1 end] {
        set worst [expr {max($worst, [get_property [get_pins "[$inst getName]/A"] slew_max])}]
    }
    return $worst
}

# Sizes the buffer at the SRAM end of the chain for the last few tens of
# picoseconds. A size that lets the chain's slew pass CTS_SRAM_SLEW is not
# taken, since the SRAM's clock to output grows with its clock slew and the
# weakest sizes reach the pin's limit on a long wire; where no size keeps
# within it, the strongest stands.
proc size_tail {iterm tail} {
    global sram_target
    set best_master [lindex $::env(CTS_SRAM_SIZES) end]
    set best_error  1e9
    foreach name $::env(CTS_SRAM_SIZES) {
        $tail swapMaster [[ord::get_db] findMaster $name]
        refresh_parasitics
        if {[chain_slew $iterm] > $::env(CTS_SRAM_SLEW)} {
            continue
        }
        set error [expr {abs([sram_arrival $iterm] - $sram_target)}]
        if {$error < $best_error} {
            set best_error  $error
            set best_master $name
        }
    }
    $tail swapMaster [[ord::get_db] findMaster $best_master]
    refresh_parasitics
}

# Sizes both ends of a chain of two or more cells, for a pin that the tail
# alone cannot bring to its aim. Only masters change, so the wires stay.
proc size_ends {iterm head tail} {
    global sram_target
    set best_head  [[$head getMaster] getName]
    set best_tail  [[$tail getMaster] getName]
    set best_error [expr {abs([sram_arrival $iterm] - $sram_target)}]
    foreach name $::env(CTS_SRAM_SIZES) {
        $head swapMaster [[ord::get_db] findMaster $name]
        size_tail $iterm $tail
        if {[chain_slew $iterm] > $::env(CTS_SRAM_SLEW)} {
            continue
        }
        set error [expr {abs([sram_arrival $iterm] - $sram_target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_head  $name
            set best_tail  [[$tail getMaster] getName]
        }
    }
    $head swapMaster [[ord::get_db] findMaster $best_head]
    $tail swapMaster [[ord::get_db] findMaster $best_tail]
    refresh_parasitics
}

# Puts one step buffer at the SRAM pin, just inside the core from it, and
# returns it.
proc add_step {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$iterm getBBox]
    set inward [expr {[[$iterm getInst] getOrient] eq "MX" ? 10 * $dbu : -10 * $dbu}]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter] + $inward) / $dbu}]]
    set step [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_SRAM_STEP_CELL) \
        -load_pins [get_pins [pin_name $iterm]] -location $location \
        -buffer_name clock_sram -net_name clock_sram]]
    refresh_parasitics
    return $step
}

# Adds step buffers at the SRAM while the pin is early by more than a step
# takes, or takes them out while it is late, then picks the feed and sizes
# the tail.
proc aim_sram {iterm} {
    global sram_target
    foreach inst [sram_chain $iterm] {
        $inst setDoNotTouch 0
    }
    refresh_parasitics

    while {[sram_arrival $iterm] < $sram_target - 0.05} {
        add_step $iterm
    }
    while {[sram_arrival $iterm] > $sram_target + 0.03 && [llength [sram_chain $iterm]] > 1} {
        set cells [get_cells [[lindex [sram_chain $iterm] end] getName]]
        if {[llength $cells] != 1} {
            error "sram_clock: the tail of [pin_name $iterm] is not one cell"
        }
        remove_buffers $cells
        refresh_parasitics
    }

    set chain [sram_chain $iterm]
    pick_feed $iterm [lindex $chain 0]
    size_tail $iterm [lindex $chain end]

    # A pin still early gets one step more, kept only where it lands nearer.
    set error [expr {$sram_target - [sram_arrival $iterm]}]
    if {$error > 0.015} {
        set step [add_step $iterm]
        pick_feed $iterm [lindex $chain 0]
        size_tail $iterm $step
        if {abs([sram_arrival $iterm] - $sram_target) >= $error} {
            remove_buffers [get_cells [$step getName]]
            refresh_parasitics
            size_tail $iterm [lindex $chain end]
        }
    }
    foreach inst [sram_chain $iterm] {
        $inst setDoNotTouch 1
    }
    set arrival [sram_arrival $iterm]
    puts [format "SRAM clock: %-36s %.3f ns, %.3f ns to the aim, %d buffers, slew %.3f ns" \
        [[$iterm getInst] getName] $arrival [expr {$arrival - $sram_target}] [llength [sram_chain $iterm]] \
        [chain_slew $iterm]]
}

# The clock pins of the SRAMs
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [sta::is_clock [get_pins [pin_name $iterm]]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# ============================================================================
# Quarter balance
# ============================================================================

# Every twentieth register clock pin below NET, through buffers,
# inverters and gates
proc sample_sinks {net} {
    set found {}
    set count 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach output {X Y GCLK} {
                set next [$inst findITerm $output]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend queue [$next getNet]
                }
            }
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm GCLK] eq "NULL"
                && [incr count] % 20 == 0} {
                lappend found [get_pins [pin_name $iterm]]
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin slow]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The quarter roots, each as its first spine buffer (which drives the long
# wire out to the quarter) and its last, which drives the quarter tree
proc quarter_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_quarter* [$inst getName]]
            || [string match clock_quarter* [[net_driver [[$inst findITerm A] getNet]] getName]]} {
            continue
        }
        set last $inst
        while {1} {
            set next {}
            foreach iterm [[[$last findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match clock_quarter* [[$iterm getInst] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] != 1} {
                break
            }
            set last [lindex $next 0]
        }
        lappend roots [list $inst $last]
    }
    if {[llength $roots] != 4} {
        error "sram_clock: [llength $roots] quarter roots found, not 4"
    }
    return $roots
}

# Quarters below the aim get stages behind their root until they come
# within one stage of it, and the sizes of their first and last buffers
# then set the rest. The aim is GRT_CLOCK_AIM, or the latest quarter.
proc balance_quarters {} {
    set quarters {}
    foreach root [quarter_roots] {
        lassign $root first last
        dict set quarters [$first getName] [list $first $last [sample_sinks [[$last findITerm X] getNet]]]
    }
    refresh_parasitics
    set aim -1e9
    dict for {name entry} $quarters {
        set aim [expr {max($aim, [mean_arrival [lindex $entry 2]])}]
    }
    if {$::env(GRT_CLOCK_AIM) ne ""} {
        set aim $::env(GRT_CLOCK_AIM)
    }
    set dbu [[ord::get_db_block] getDefUnits]
    dict for {name entry} $quarters {
        lassign $entry first last sinks
        $first setDoNotTouch 0
        $last  setDoNotTouch 0
        lassign [$last getLocation] x y
        while {[mean_arrival $sinks] < $aim - $::env(GRT_QUARTER_STEP)} {
            set stage [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_SPINE_CELL) \
                -net [[[$last findITerm X] getNet] getName] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_quarter -net_name clock_quarter]]
            if {$last ne $first} {
                $last setDoNotTouch 1
            }
            set last $stage
            refresh_parasitics
        }
        set best {}
        set best_error 1e9
        foreach first_master $::env(GRT_QUARTER_FIRST) {
            $first swapMaster [[ord::get_db] findMaster $first_master]
            foreach last_master $::env(GRT_QUARTER_LAST) {
                $last swapMaster [[ord::get_db] findMaster $last_master]
                refresh_parasitics
                set error [expr {abs([mean_arrival $sinks] - $aim)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best [list $first_master $last_master]
                }
            }
        }
        $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        $last  swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        refresh_parasitics
        foreach inst [list $first $last] {
            $inst setDoNotTouch 1
        }
        puts [format "Clock quarter: %-24s %.3f ns against %.3f ns, buffers %s" \
            $name [mean_arrival $sinks] $aim [join $best " and "]]
    }
}
