# ----------------------------------------------------------------------------
# abutment.tcl
# Timing of two abutted instances on the models
# ----------------------------------------------------------------------------

set corner $::env(ABUTMENT_CORNER)
set views  $::env(ABUTMENT_VIEWS)
set design $::env(DESIGN)

# ============================================================================
# One corner of the models
# ============================================================================

# Only this corner's model is loaded, because with several loaded every
# model takes the slow corner's clock-to-output. The standard cells give
# the top's port drivers.
set stdcell [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set model $views/${design}_$corner.lib

read_liberty $::env(PLATFORM_DIR)/lib/$stdcell.lib
read_liberty $model
read_verilog $::env(ABUTMENT_NETLIST)
link_design two_instances

# Mean insertion delay of a clock pin, halfway between the model's shortest
# and longest clock tree paths at an ideal clock edge
proc mean_insertion {model pin} {
    set channel [open $model]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "abutment: $model has no pin $pin"
    }
    set stop  [string first "pin(" $text [expr {$start + 4}]]
    set text  [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
    set latency {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)} $kind]
        if {![regexp $pattern $text - value]} {
            error "abutment: $model has no ${kind}_clock_tree_path on $pin"
        }
        lappend latency $value
    }
    return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

set sample_latency [mean_insertion $model sample_clk]
set config_latency [mean_insertion $model config_clk]
puts [format "abutment %s: mean insertion sample_clk %.3f ns, config_clk %.3f ns" \
          $corner $sample_latency $config_latency]

read_sdc $::env(ABUTMENT_SDC)

# ============================================================================
# Checks
# ============================================================================

# Each group is a set of paths with the number of endpoints that must be
# timed in it, none given for the top inputs, which end on either instance.
set upper_inputs [get_pins {upper/trigger_in upper/strobe_in upper/chain_in_data[*]
                            upper/chain_in_tag[*] upper/chain_in_valid}]
set lower_ready  [get_pins lower/chain_out_ready]
set data_inputs  [get_ports -filter "direction == input" {lower_* upper_*}]
set groups [list \
    lower_to_upper [list -from [get_pins lower/sample_clk] -to $upper_inputs] [llength $upper_inputs] \
    upper_to_lower [list -from [get_pins upper/sample_clk] -to $lower_ready]  [llength $lower_ready] \
    top_inputs     [list -from $data_inputs]                                  1 \
    top_outputs    [list -to [all_outputs]]                                   [llength [all_outputs]]]

set failed  0
set summary {}
foreach {name options expected} $groups {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths {*}$options -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]

        # An endpoint without a path is a missing constraint or a broken
        # connection, and fails like a negative slack.
        set timed [llength $paths]
        if {$timed < $expected} {
            puts "abutment $corner: $name $check has $timed timed endpoints of $expected"
            set failed 1
            continue
        }

        set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        lappend summary [format "%-8s %-16s %-6s %9.3f %6d" $corner $name $check $worst $timed]
        if {$worst < 0} {
            set failed 1
            puts "abutment $corner: $name $check fails with worst slack [format %.3f $worst] ns"
            report_checks {*}$options -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
                -sort_by_slack -fields {slew cap} -digits 3
        }
    }
}

# ============================================================================
# Worst paths and summary
# ============================================================================

puts "\nWorst inter-instance paths, $corner corner"
foreach side {max min} {
    report_checks -from [get_pins lower/sample_clk] -to $upper_inputs -path_delay $side -digits 3
    report_checks -from [get_pins upper/sample_clk] -to $lower_ready  -path_delay $side -digits 3
}

set channel [open $::env(ABUTMENT_REPORT) w]
puts $channel [format "%-8s %-16s %-6s %9s %6s" corner group check slack_ns paths]
foreach line $summary {
    puts $channel $line
}
close $channel
puts [join $summary \n]

if {$failed} {
    puts "abutment $corner: FAIL"
    exit 1
}
puts "abutment $corner: PASS"
