# ----------------------------------------------------------------------------
# endpoint_slacks.tcl
# Setup and hold slack of every endpoint, one corner and mode
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(SLACK_CORNER)
set layout   $::env(SLACK_LAYOUT)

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

set ::clock_tree_built 1
read_def $layout.def
read_sdc $::env(SDC_FILE)
read_spef ${layout}_$corner.spef

# Register and macro inputs and the output ports, each with its worst
# setup and hold slack over every path group
set endpoints [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set endpoints [concat $endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
    }
}

# Clock pins are left out, because a pin's slack is that of the worst path
# through it, which for a clock pin is a path that starts there.
set channel [open $::env(SLACK_OUTPUT) w]
puts $channel "endpoint,setup,hold"
set count 0
set seen [dict create]
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] eq "CLK" || [dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup eq "INF" && $hold eq "INF"} {
        continue
    }
    puts $channel "$name,$setup,$hold"
    incr count
}
close $channel
puts "endpoint_slacks: $count endpoints at the $corner corner in mode $::env(SIGNOFF_MODE)"

# Endpoints in the fan-out of the nets that an ECO touched
if {[info exists ::env(SLACK_TOUCHED)] && $::env(SLACK_TOUCHED) ne ""} {
    set touched {}
    set list [open $::env(SLACK_TOUCHED)]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend touched [get_nets $line]
        }
    }
    close $list
    set channel [open $::env(SLACK_CONE) w]
    foreach pin [get_fanout -from $touched -endpoints_only -flat] {
        puts $channel [get_full_name $pin]
    }
    close $channel
}
