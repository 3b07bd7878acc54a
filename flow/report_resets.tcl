# ----------------------------------------------------------------------------
# report_resets.tcl
# Recovery, removal and depth of the routed reset trees
# ----------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set corner    $::env(RESET_CORNER)
set mode      $::env(SIGNOFF_MODE)
set stage     $::env(RESET_STAGE)
set min_slack $::env(RESET_MIN_SLACK)

set failures {}
set lines    {}

# Writes the report with its verdict, the last line PASS or FAIL.
proc finish {} {
    global failures lines mode corner
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
    if {![llength $failures]} {
        lappend lines PASS
    }
    set channel [open $::env(REPORT_DIR)/resets_${mode}_${corner}.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# ============================================================================
# Layout and one corner
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

set views [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/[lindex $views 0].lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(MACRO_LIB_DIR)/${macro}_[lindex $views 1].lib
}

read_def $::env(BUILD_DIR)/$stage.def
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Only extracted parasitics give figures for a routed stage. Without them
# the report is written with its failure, so that make sees the verdict.
lappend lines "Reset check: $stage, $mode mode, $corner corner"
set spef $::env(BUILD_DIR)/${stage}_$corner.spef
if {![file exists $spef]} {
    lappend failures "no parasitics, $spef is missing"
    finish
    error "report_resets: $spef is missing"
}
read_spef $spef
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $text - partial]} {
    lappend failures "no annotation report after reading $spef"
} elseif {$partial > 0} {
    lappend failures "$partial drivers are annotated in part only by $spef"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ============================================================================
# Resets
# ============================================================================

proc lib_cell {master} {
    global lib_cells
    set name [$master getName]
    if {![info exists lib_cells($name)]} {
        set lib_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
    }
    return $lib_cells($name)
}

proc output_function {inst} {
    set cell [lib_cell [$inst getMaster]]
    if {$cell eq ""} {
        return ""
    }
    set outputs [get_lib_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        return ""
    }
    return [[lindex $outputs 0] function]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follows a net back through buffers and inverters. Returns the port that
# drives it or "", the net where the walk stopped and the cells passed.
proc trace_back {net} {
    global traced
    if {[info exists traced($net)]} {
        return $traced($net)
    }
    set start $net
    set passed 0
    while 1 {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$port ne "" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set cell [lib_cell [$inst getMaster]]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            break
        }
        incr passed
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    set traced($start) [list $port $net $passed]
    return $traced($start)
}

# A reset is rooted at a two-way multiplexer whose select, the input that
# its function reads both plain and inverted, comes from test_mode. It is
# named by the port behind its other inputs.
proc reset_name {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    set plain {}
    set inverted {}
    foreach token [regexp -all -inline {!?[A-Za-z_]\w*} [output_function $inst]] {
        if {[string index $token 0] eq "!"} {
            lappend inverted [string range $token 1 end]
        } else {
            lappend plain $token
        }
    }
    set names [lsort -unique [concat $plain $inverted]]
    set select [lmap name [lsort -unique $inverted] {expr {$name in $plain ? $name : [continue]}}]
    if {[llength $names] != 3 || [llength $select] != 1
        || [lindex [trace_back [[$inst findITerm $select] getNet]] 0] ne "test_mode"} {
        return ""
    }
    set ports {}
    foreach name $names {
        set port [lindex [trace_back [[$inst findITerm $name] getNet]] 0]
        if {$name ne $select && $port ne ""} {
            lappend ports $port
        }
    }
    return [expr {[llength $ports] == 1 ? [lindex $ports 0] : ""}]
}

set resets {}
foreach pin [all_registers -async_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [trace_back [$iterm getNet]] port root passed
    set name [reset_name $root]
    if {$name ne ""} {
        dict lappend resets $name [list $pin $passed]
    }
}
if {[dict size $resets] != $::env(RESET_COUNT)} {
    lappend failures "found [dict size $resets] resets ([dict keys $resets]), not $::env(RESET_COUNT)"
}

# ============================================================================
# Figures
# ============================================================================

# A pin without a figure, or with an infinite one, has no check on it.
proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) >= 1e20} {
        return ""
    }
    return $value
}

lappend lines [format "%-14s %6s %9s %10s %10s %9s %9s %9s" Reset Pins Depth Recovery Removal Earliest Latest Spread]
dict for {name members} $resets {
    set recovery {}
    set removal  {}
    set arrivals {}
    set missing  0
    foreach member $members {
        lassign $member pin
        set values [list [figure $pin slack_max] [figure $pin slack_min] [figure $pin arrival_max_rise]]
        if {"" in $values} {
            incr missing
            continue
        }
        lappend recovery [lindex $values 0]
        lappend removal  [lindex $values 1]
        lappend arrivals [lindex $values 2]
    }
    set depths [lmap member $members {lindex $member 1}]
    if {$missing || ![llength $arrivals]} {
        lappend failures "$name: $missing of [llength $members] reset pins have no recovery, removal or arrival figure"
    }
    if {![llength $arrivals]} {
        lappend lines [format "%-14s %6d %9s %10s %10s %9s %9s %9s" $name [llength $members] - - - - - -]
        continue
    }
    set worst_recovery [tcl::mathfunc::min {*}$recovery]
    set worst_removal  [tcl::mathfunc::min {*}$removal]
    set earliest       [tcl::mathfunc::min {*}$arrivals]
    set latest         [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-14s %6d %9s %10.3f %10.3f %9.3f %9.3f %9.3f" $name [llength $members] \
        "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" \
        $worst_recovery $worst_removal $earliest $latest [expr {$latest - $earliest}]]
    if {$worst_recovery < $min_slack} {
        lappend failures [format "%s recovery slack %.3f ns under %.3f ns" $name $worst_recovery $min_slack]
    }
    if {$worst_removal < $min_slack} {
        lappend failures [format "%s removal slack %.3f ns under %.3f ns" $name $worst_removal $min_slack]
    }
}

# Every asynchronous pin with a check, which also takes in the
# synchronizers' own clears that no tree feeds
foreach {property check} {slack_max recovery slack_min removal} {
    set slacks {}
    foreach pin [all_registers -async_pins] {
        set value [figure $pin $property]
        if {$value ne ""} {
            lappend slacks $value
        }
    }
    if {![llength $slacks]} {
        lappend failures "no $check slack at any asynchronous pin"
        continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    lappend lines [format "All asynchronous pins, worst %-8s %7.3f ns over %d pins" $check $worst [llength $slacks]]
    if {$worst < $min_slack} {
        lappend failures [format "asynchronous pins' %s slack %.3f ns under %.3f ns" $check $worst $min_slack]
    }
}

finish
