# ----------------------------------------------------------------------------
# abutment_flat.tcl
# Flat timing of two abutted routed instances
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(ABUTMENT_CORNER)
set mode     $::env(SIGNOFF_MODE)

# ============================================================================
# Technology and one corner
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

# Only this corner's libraries are loaded, as in every corner session of
# the flow. The SRAM views are the flow's copies with the output load limit
# corrected.
set views [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/[lindex $views 0].lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(MACRO_LIB_DIR)/${macro}_[lindex $views 1].lib
}

# ============================================================================
# Two routed instances
# ============================================================================

read_verilog $::env(ABUTMENT_LAYOUT_NETLIST)
read_verilog $::env(ABUTMENT_NETLIST)
link_design -hier two_instances

set instances {lower upper}
foreach instance $instances {
    read_spef -path $instance $::env(ABUTMENT_SPEF)
}

# Every driver with a load must have its wire. Only outputs that drive
# nothing (Q_N, unused SRAM bits) may stay without one.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation - count listed partial]} {
    error "abutment_flat: parasitic annotation report not understood"
}
set loaded 0
foreach name [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        incr loaded
        puts "abutment_flat $mode $corner: [string trim $name] drives a load without parasitics"
    }
}
puts "abutment_flat $mode $corner: $count drivers without parasitics, $loaded of them with a load,\
      $partial partly annotated across the instance pins"

# ============================================================================
# Insertion delay of the routed trees
# ============================================================================

# The port budgets count from the midpoint of each clock's earliest and
# latest register arrival, as the models' clock tree paths give it, so the
# two runs differ only where the models do. Arrivals are read before the
# constraints, on ideal edges at the ports and without derates.
create_clock -name sample_clk -period 8.0  [get_ports sample_clk]
create_clock -name config_clk -period 40.0 [get_ports config_clk]
set_propagated_clock [all_clocks]

foreach {clock variable} {sample_clk sample_latency config_clk config_latency} {
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
    set line "abutment_flat $mode $corner: $clock"
    foreach instance $instances {
        set pins  [lmap pin $sinks {expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}}]
        if {![llength $pins]} {
            error "abutment_flat: $clock reaches no register in $instance"
        }
        set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
        set late  [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        dict set midpoint $instance [expr {($early + $late) / 2.0}]
        append line [format " %s %d sinks %.3f to %.3f ns," $instance [llength $pins] $early $late]
    }
    set ::$variable [dict get $midpoint lower]
    puts [format "%s midpoint %.3f ns" $line [set ::$variable]]
}
delete_clock [all_clocks]

read_sdc $::env(ABUTMENT_SDC)

# ============================================================================
# Checks
# ============================================================================

# Each group is a set of paths with the pins that must each carry at least
# one timed path of it. Inside an instance a path starts and ends on its
# own cells.
set upper_inputs [get_pins {upper/trigger_in upper/strobe_in upper/chain_in_data[*]
                            upper/chain_in_tag[*] upper/chain_in_valid}]
set lower_ready  [get_pins lower/chain_out_ready]
set data_inputs  [get_ports -filter "direction == input" {lower_* upper_*}]
set lower_cells  [get_cells lower/*]
set upper_cells  [get_cells upper/*]
set groups [list \
    lower_to_upper [list -through $upper_inputs]                -through $upper_inputs \
    upper_to_lower [list -through $lower_ready]                 -through $lower_ready \
    lower_inside   [list -from $lower_cells -to $lower_cells]   {}       {} \
    upper_inside   [list -from $upper_cells -to $upper_cells]   {}       {} \
    top_inputs     [list -from $data_inputs]                    {}       {} \
    top_outputs    [list -to [all_outputs]]                     -to      [all_outputs]]

set failed  0
set summary {}
foreach {name options cover_option cover_pins} $groups {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths {*}$options -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set timed [llength $paths]
        if {!$timed} {
            puts "abutment_flat $mode $corner: $name $check has no timed path"
            set failed 1
            continue
        }

        # A pin without a path is a missing constraint or a broken
        # connection, and fails like a negative slack.
        set missing {}
        foreach pin $cover_pins {
            if {![llength [find_timing_paths $cover_option $pin -path_delay $side -group_path_count 1]]} {
                lappend missing [get_full_name $pin]
            }
        }
        if {[llength $missing]} {
            puts "abutment_flat $mode $corner: $name $check has no path through [join $missing {, }]"
            set failed 1
        }

        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        set clock [get_property $worst endpoint_clock]
        lappend summary [format "%-6s %-6s %-16s %-6s %9.3f %7d  %-10s %9.3f" $mode $corner $name $check \
                             $slack $timed [get_name $clock] [get_property $clock period]]
        if {$slack < 0} {
            set failed 1
            puts "abutment_flat $mode $corner: $name $check fails with worst slack [format %.3f $slack] ns"
            report_checks {*}$options -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
                -sort_by_slack -fields {slew cap} -digits 3
        }
    }
}

# ============================================================================
# Worst paths and summary
# ============================================================================

puts "\nWorst inter-instance paths, $mode mode, $corner corner"
foreach side {max min} {
    report_checks -through $upper_inputs -path_delay $side -fields {slew cap} -digits 3
    report_checks -through $lower_ready  -path_delay $side -fields {slew cap} -digits 3
}

set channel [open $::env(ABUTMENT_REPORT) w]
puts $channel [format "%-6s %-6s %-16s %-6s %9s %7s  %-10s %9s" mode corner group check slack_ns paths clock period_ns]
foreach line $summary {
    puts $channel $line
}
close $channel
puts [join $summary \n]

if {$failed || $loaded} {
    puts "abutment_flat $mode $corner: FAIL"
    exit 1
}
puts "abutment_flat $mode $corner: PASS"
