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
set insertion_guard $::env(CLOCK_GUARD)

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

# A routed stage is read with its extracted parasitics at the corner's RC,
# as sign-off reads it, and a placed one is estimated. A stage with neither
# gives no figures, so it fails.
set block [ord::get_db_block]
set spef  $::env(BUILD_DIR)/${stage}_$corner.spef
if {[file exists $spef]} {
    read_spef $spef

    # A SPEF from another version of the layout leaves nets annotated in
    # part, which would give arrivals without their wires.
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) partially unannotated drivers} $text - partial]} {
        error "check_clocks: no annotation report after reading $spef"
    }
    if {$partial > 0} {
        error "check_clocks: $partial drivers are annotated in part only by $spef"
    }
    set parasitics "extracted at the $corner corner's RC"
} elseif {[llength [get_cells -hierarchical *clock_trunk*]]} {
    estimate_parasitics -placement
    set parasitics estimated
} else {
    error "check_clocks: $stage holds no clock tree"
}

# ============================================================================
# Arrivals at the sinks
# ============================================================================

# A sink is a register or SRAM clock pin, behind a clock gate or not. The
# gates' own clock pins are pins of the tree, reported beside the sinks.
# An arrival is taken midway between the early and the late edge, which
# leaves the derates out.
proc sink_arrivals {clock} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set pin [get_pins [$inst getName]/CLK]
            if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend pins $pin
            }
        }
    }
    set found {}
    foreach pin [lsort -unique $pins] {
        set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {[[$inst getMaster] isBlock]} {
            set kind sram
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set kind gate
        } else {
            set kind register
        }
        lappend found [list [get_full_name $pin] $kind [expr {($early + $late) / 2}]]
    }
    return $found
}

# Instance names of the release that a change starts from, to tell the
# sinks that the change added
proc base_instances {netlist} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set names {}
    foreach {- name} [regexp -all -inline -line {^\s+[A-Za-z_]\w*\s+\\?(\S+)\s+\(} $text] {
        dict set names $name 1
    }
    if {![dict size $names]} {
        error "check_clocks: no instances read from $netlist"
    }
    return $names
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
lappend lines [format "%-12s %7s %9s %9s %9s %15s %9s %15s %13s" Clock Sinks Earliest Latest Skew Registers Mean Gates "SRAM lead"]

set base_netlist ""
if {[info exists ::env(CLOCK_BASE_NETLIST)] && $::env(CLOCK_BASE_NETLIST) ne ""} {
    set base_netlist $::env(CLOCK_BASE_NETLIST)
    set base [base_instances $base_netlist]
    set new_sinks {}
    set sink_file [open $::env(REPORT_DIR)/clock_sinks_${mode}_${corner}.csv w]
    puts $sink_file "clock,pin,kind,arrival_ns,leaf_net"
}

foreach clock {sample_clk config_clk} {
    set sinks [sink_arrivals $clock]
    if {![llength $sinks]} {
        lappend failures "$clock reaches no sink"
        continue
    }

    # Sinks that the base release lacks, each beside the other sinks of its
    # leaf net
    if {$base_netlist ne ""} {
        set arrival_of {}
        foreach sink $sinks {
            dict set arrival_of [lindex $sink 0] [lindex $sink 2]
        }
        foreach sink $sinks {
            lassign $sink pin kind arrival
            set leaf [get_nets -of_objects [sta::find_pin $pin]]
            puts $sink_file [format "%s,%s,%s,%.4f,%s" $clock $pin $kind $arrival [get_full_name $leaf]]
            set name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {[dict exists $base $name]} {
                continue
            }
            set neighbours {}
            foreach load [get_pins -of_objects $leaf] {
                if {[dict exists $arrival_of [get_full_name $load]]} {
                    lappend neighbours [dict get $arrival_of [get_full_name $load]]
                }
            }
            lappend new_sinks [list $clock $pin $arrival [get_full_name $leaf] [llength $neighbours] \
                                   [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours]]
        }
    }

    set all       [lmap sink $sinks {expr {[lindex $sink 1] ne "gate" ? [lindex $sink 2] : [continue]}}]
    set registers [lmap sink $sinks {expr {[lindex $sink 1] eq "register" ? [lindex $sink 2] : [continue]}}]
    set gates     [lmap sink $sinks {expr {[lindex $sink 1] eq "gate" ? [lindex $sink 2] : [continue]}}]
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
    set gate_text "-"
    if {[llength $gates]} {
        set gate_text [format "%.3f-%.3f" [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
    }
    lappend lines [format "%-12s %7d %9.3f %9.3f %9.3f %15s %9.3f %15s %13s" $clock [llength $all] \
        $earliest $latest $skew \
        [format "%.3f-%.3f" [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]] \
        $register_mean $gate_text $lead_text]

    # Skew holds at every corner and in both modes.
    if {$skew > $skew_max} {
        lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_max]
    }

    # Insertion delay of both clocks and the early SRAM clock are given at
    # the slow corner.
    if {$corner ne "slow"} {
        continue
    }

    # The guard band keeps a rebuild's routing from reopening the window.
    lappend lines [format "  insertion %.3f to %.3f ns, %.3f ns above %.3f and %.3f ns below %.3f" \
        $earliest $latest [expr {$earliest - $insertion_min}] $insertion_min \
        [expr {$insertion_max - $latest}] $insertion_max]
    if {$earliest < $insertion_min + $insertion_guard || $latest > $insertion_max - $insertion_guard} {
        lappend failures [format "%s insertion %.3f to %.3f ns not inside %.3f to %.3f ns with %.3f ns to spare" \
            $clock $earliest $latest $insertion_min $insertion_max $insertion_guard]
    }

    if {$clock ne "sample_clk"} {
        continue
    }
    set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
    if {[llength $srams] != $macros} {
        lappend failures "$clock reaches [llength $srams] of the $macros SRAMs"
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

if {$base_netlist ne ""} {
    close $sink_file
    lappend lines "New sinks against $base_netlist: [llength $new_sinks]"
    foreach sink [lsort -real -index 2 $new_sinks] {
        lappend lines [format "  %-10s %-56s %.3f ns, leaf %s with %d sinks at %.3f-%.3f ns" {*}$sink]
    }
    if {![llength $new_sinks]} {
        lappend failures "no sink is new against $base_netlist, so the added registers were not found"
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
