# ----------------------------------------------------------------------------
# endpoint_trace.tcl
# Nets on the worst path of listed endpoints
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(TRACE_CORNER)
set layout   $::env(TRACE_LAYOUT)

# ============================================================================
# Design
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

set ::clock_tree_built 1
read_def $layout.def
read_sdc $::env(SDC_FILE)
read_spef ${layout}_$corner.spef

# ============================================================================
# Paths
# ============================================================================

proc pin_nets {pins} {
    set nets {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {[lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
    return $nets
}

# Inputs of the path's cells that the path does not use. The timer keeps
# the worst slew over all inputs of a cell, so these nets can move it.
proc side_nets {pins path_nets} {
    set found {}
    set seen {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set instance [get_cells -quiet -of_objects $pin]
        if {$instance eq ""} {
            continue
        }
        foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $input]
            if {$net eq ""} {
                continue
            }
            set name [get_full_name $net]
            set entry "[get_full_name $input]=$name"
            if {[lsearch -exact $path_nets $name] < 0 && [lsearch -exact $seen $entry] < 0} {
                lappend seen $entry
                lappend found $entry
            }
        }
    }
    return $found
}

proc joined {names} {
    if {$names eq {}} {
        return "-"
    }
    return [join $names " "]
}

set list [open $::env(TRACE_ENDPOINTS)]
set requests {}
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lappend requests [lrange [split $line] 0 1]
}
close $list

set channel [open $::env(TRACE_OUTPUT) w]
puts $channel "endpoint\tside\tslack\tstartpoint\tlaunch_nets\tdata_nets\tcapture_nets\tside_inputs"
set traced 0
foreach request $requests {
    lassign $request endpoint side
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    if {[llength $pin] != 1 || [get_full_name $pin] ne $endpoint || $side ni {setup hold}} {
        puts $channel "$endpoint\t$side\tmissing\t-\t-\t-\t-\t-"
        continue
    }
    set delay [dict get {setup max hold min} $side]
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]

    # One path per path group comes back, so the worst of them is kept.
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        puts $channel "$endpoint\t$side\tnone\t-\t-\t-\t-\t-"
        continue
    }

    # The path lists its pins from the endpoint back. With a propagated
    # clock the launch clock tree comes ahead of the startpoint.
    set pins [lreverse [[$worst path] pins]]
    set start [get_full_name [get_property $worst startpoint]]
    set split [lsearch -exact [lmap p $pins {get_full_name $p}] $start]
    if {$split < 0} {
        set split 0
    }
    set launch [pin_nets [lrange $pins 0 [expr {$split - 1}]]]
    set data [pin_nets [lrange $pins $split end]]
    set capture {}
    set capture_pins {}
    set clock_path [$worst target_clk_path]
    if {$clock_path ne "" && $clock_path ne "NULL"} {
        set capture_pins [lreverse [$clock_path pins]]
        set capture [pin_nets $capture_pins]
    }
    set inputs [side_nets [concat $pins $capture_pins] [concat $launch $data $capture]]
    puts $channel [join [list $endpoint $side [get_property $worst slack] $start \
                             [joined $launch] [joined $data] [joined $capture] [joined $inputs]] "\t"]
    incr traced
}
close $channel
puts "endpoint_trace: $traced of [llength $requests] endpoints traced at the $corner corner in mode $::env(SIGNOFF_MODE)"
