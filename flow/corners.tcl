# ----------------------------------------------------------------------------
# corners.tcl
# Slow and fast corners for the stages behind the tree
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

# Setup binds at the slow corner and hold at the fast one. The SRAM views
# are the flow's copies with the output load limit corrected.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner slow $::env(MACRO_LIB_DIR)/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(MACRO_LIB_DIR)/${macro}_fast_1p32V_m55C.lib
}

# Port budgets count from the tree once it is built, so the constraints are
# read again after it and after every checkpoint behind it.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    # Scan enable is free during repair, so that shift paths get hold cells.
    unset_case_analysis [get_ports scan_en]
}

proc load_checkpoint {name} {
    set ::clock_tree_built [expr {$name ni {3_place}}]
    read_db $::env(BUILD_DIR)/$name.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
    set_dont_use $::env(LAYOUT_DONT_USE)
    read_constraints
}

proc save_checkpoint {name} {
    write_db  $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

# Worst slack, total negative slack and failing ends of one side (max or
# min) at one corner, asynchronous and gating checks included
proc corner_slack {corner side} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
    set worst 1e9
    foreach {- slack} [regexp -all -inline -line {^.*\s(-?[0-9.]+)\s*$} $text] {
        set worst [expr {min($worst, $slack)}]
    }
    if {$worst == 1e9} {
        error "corners: no $side slack at the $corner corner"
    }
    set kinds [dict get {max {-max_delay -recovery -clock_gating_setup} min {-min_delay -removal -clock_gating_hold}} $side]
    with_output_to_variable text {report_check_types -scenes $corner {*}$kinds -violators -format end}
    set total 0.0
    set count 0
    foreach {- slack} [regexp -all -inline -line {\s(-[0-9.]+) \(VIOLATED\)} $text] {
        set total [expr {$total + $slack}]
        incr count
    }
    return [list $worst $total $count]
}

proc report_corner_slacks {file} {
    set lines [list [format "%-6s %-6s %9s %11s %7s" Corner Check WNS TNS Ends]]
    foreach corner {slow fast} {
        foreach side {max min} {
            lassign [corner_slack $corner $side] worst total count
            lappend lines [format "%-6s %-6s %9.3f %11.3f %7d" $corner [dict get {max setup min hold} $side] $worst $total $count]
        }
    }
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
