# ----------------------------------------------------------------------------
# check_clocks.tcl
# Insertion delay and skew of the built clock trees
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(SIGNOFF_MODE)
set stage    $::env(CLOCK_STAGE)

lassign $::env(CLOCK_INSERTION)  insertion_min insertion_max
lassign $::env(CLOCK_SRAM_EARLY) sram_early_min sram_early_max
set skew_max $::env(CLOCK_SKEW)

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
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/[lindex $views 0].lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(MACRO_LIB_DIR)/${macro}_[lindex $views 1].lib
}

read_def $::env(BUILD_DIR)/$stage.def
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# A routed layout is extracted with the kit's rules and scaled to the
# corner's RC (max at slow, min at fast), as sign-off reads it. A placed
# one is estimated. A stage with neither gives no figures, so it fails.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The second mode reads the first one's SPEF of the same layout.
    set factor [dict get $::env(CLOCK_RC_FACTOR) $corner]
    set spef   $::env(BUILD_DIR)/${stage}_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(BUILD_DIR)/$stage.def]} {
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        write_spef $spef.tmp
        file rename -force $spef.tmp $spef
    }
    read_spef $spef
    set parasitics "extracted, RC x $factor"
} elseif {[llength [get_cells -hierarchical *clock_trunk*]]} {
    estimate_parasitics -placement
    set parasitics estimated
} else {
    error "check_clocks: $stage holds no clock tree"
}

# ============================================================================
# Arrivals at the sinks
# ============================================================================

# A sink is a register or SRAM clock pin. Clock gates are part of the tree.
# Its arrival is taken midway between the early and the late edge.
proc sink_arrivals {clock} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
    set found {}
    foreach pin [lsort -unique $pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        set kind  [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "sram" : "register"}]
        lappend found [list [get_full_name $pin] $kind [expr {($early + $late) / 2}]]
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ============================================================================
# Checks
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set failures {}
set lines    {}
lappend lines "Clock check: $stage, $mode mode, $corner corner, $parasitics parasitics"
lappend lines [format "%-12s %7s %9s %9s %9s %15s %9s %13s" Clock Sinks Earliest Latest Skew Registers Mean "SRAM lead"]

foreach clock {sample_clk config_clk} {
    set sinks [sink_arrivals $clock]
    if {![llength $sinks]} {
        lappend failures "$clock reaches no sink"
        continue
    }
    set all       [lmap sink $sinks {lindex $sink 2}]
    set registers [lmap sink $sinks {expr {[lindex $sink 1] eq "register" ? [lindex $sink 2] : [continue]}}]
    set srams     [lmap sink $sinks {expr {[lindex $sink 1] eq "sram" ? $sink : [continue]}}]
    set earliest  [tcl::mathfunc::min {*}$all]
    set latest    [tcl::mathfunc::max {*}$all]
    set skew      [expr {$latest - $earliest}]
    set register_mean [mean $registers]

    set lead_text "-"
    if {[llength $srams]} {
        set leads [lmap sram $srams {expr {$register_mean - [lindex $sram 2]}}]
        set lead_text [format "%.3f-%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    lappend lines [format "%-12s %7d %9.3f %9.3f %9.3f %15s %9.3f %13s" $clock [llength $sinks] \
        $earliest $latest $skew \
        [format "%.3f-%.3f" [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]] \
        $register_mean $lead_text]

    # Skew holds at every corner and in both modes.
    if {$skew > $skew_max} {
        lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_max]
    }

    # Insertion delay and the early SRAM clock are given at the slow corner.
    if {$clock ne "sample_clk" || $corner ne "slow"} {
        continue
    }
    set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
    if {[llength $srams] != $macros} {
        lappend failures "$clock reaches [llength $srams] of the $macros SRAMs"
    }
    if {$earliest < $insertion_min || $latest > $insertion_max} {
        lappend failures [format "%s insertion %.3f to %.3f ns outside %.3f to %.3f ns" \
            $clock $earliest $latest $insertion_min $insertion_max]
    }
    foreach sram $srams {
        lassign $sram name - arrival
        set lead [expr {$register_mean - $arrival}]
        lappend lines [format "  %-52s %.3f ns, %.3f ns ahead of the registers" $name $arrival $lead]
        if {$lead < $sram_early_min || $lead > $sram_early_max} {
            lappend failures [format "%s leads the registers by %.3f ns, not %.3f to %.3f ns" \
                $name $lead $sram_early_min $sram_early_max]
        }
    }
}

foreach failure $failures {
    lappend lines "FAIL $failure"
}
if {![llength $failures]} {
    lappend lines "PASS"
}

set report [open $::env(REPORT_DIR)/clocks_${mode}_${corner}.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[llength $failures]} {
    error "check_clocks: [llength $failures] check(s) failed in $mode mode at the $corner corner"
}
