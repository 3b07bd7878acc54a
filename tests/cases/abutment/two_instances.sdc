# ----------------------------------------------------------------------------
# two_instances.sdc
# Constraints of two abutted instances, both modes
# ----------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE (func or shift), func if it is unset.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "two_instances.sdc: unknown mode '$mode'"
}

# The mean insertion delay of each clock comes from the loaded models or the
# routed trees, set by the timing script as sample_latency and
# config_latency in ns.
foreach name {sample_latency config_latency} {
    if {![info exists ::$name]} {
        error "two_instances.sdc: $name is not set"
    }
}

# ============================================================================
# Clocks
# ============================================================================

set sample_period [dict get {func 8.0 shift 40.0} $mode]
set config_period 40.0

create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name config_clk -period $config_period [get_ports config_clk]

# The clocks are propagated, through each routed tree in a flat run and
# from the instance pins on the models. With an ideal clock the analyser
# puts the edge at each model's internal registers and takes the model's
# clock tree path off both launch and capture, which makes a path between
# instances optimistic by the spread of that tree.
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The models' setup and hold arcs already hold the block's 5% variation, but
# their clock-to-output arcs are the routed delays without it. The derate is
# therefore put on cell and wire delays, and the checks are left alone. On
# the models the top has no wires, and the wire derate moves only the drive
# of the top inputs, by a fraction of a picosecond.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports {lower_scan_en upper_scan_en lower_test_mode upper_test_mode}]

# ============================================================================
# Drivers and loads
# ============================================================================

set clock_ports [get_ports {sample_clk config_clk}]
set data_inputs [get_ports -filter "direction == input" {lower_* upper_*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_input_transition 0.0 $clock_ports

set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {*_config_ack *_config_rdata[*] *_scan_out[*]}]

# ============================================================================
# Port budgets
# ============================================================================

# A block budget counts from the mean clock arrival at the registers, which
# the ideal top clock reaches one insertion delay after its port.
proc input_budget {clock latency late ports} {
    set_input_delay -clock $clock -max [expr {$latency + $late}] $ports
    set_input_delay -clock $clock -min $latency                 $ports
}

proc output_budget {clock latency late ports} {
    set_output_delay -clock $clock -max [expr {$late - $latency}] $ports
    set_output_delay -clock $clock -min [expr {-$latency}]        $ports
}

# Late budgets in ns. Every port takes 16 ns in shift mode.
set adc_budget   [dict get {func 3.6 shift 16.0} $mode]
set chain_budget [dict get {func 2.8 shift 16.0} $mode]
set reset_budget [dict get {func 0.0 shift 16.0} $mode]
set scan_budget  [dict get {func 0.0 shift 16.0} $mode]
set port_budget  16.0

# ============================================================================
# sample_clk interfaces
# ============================================================================

# ADC capture blocks
input_budget sample_clk $::sample_latency $adc_budget [get_ports {*_adc_reference_data[*] *_adc_test_data[*]}]

# Chip below the lower instance
input_budget  sample_clk $::sample_latency $chain_budget [get_ports {lower_trigger_in lower_strobe_in
                                                         lower_chain_in_data[*] lower_chain_in_tag[*]}]
output_budget sample_clk $::sample_latency $chain_budget [get_ports lower_chain_in_ready]

# Result reader above the upper instance
input_budget  sample_clk $::sample_latency $chain_budget [get_ports upper_chain_out_ready]
output_budget sample_clk $::sample_latency $chain_budget [get_ports {upper_trigger_out upper_strobe_out
                                                         upper_chain_out_data[*] upper_chain_out_tag[*]
                                                         upper_chain_out_valid}]

# Resets and scan chains 0 to 14
set sample_scan_in  {}
set sample_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    foreach side {lower upper} {
        lappend sample_scan_in  [get_ports "${side}_scan_in\[$chain\]"]
        lappend sample_scan_out [get_ports "${side}_scan_out\[$chain\]"]
    }
}
input_budget  sample_clk $::sample_latency $reset_budget [get_ports {lower_sample_rst_n upper_sample_rst_n}]
input_budget  sample_clk $::sample_latency $scan_budget  $sample_scan_in
output_budget sample_clk $::sample_latency $scan_budget  $sample_scan_out

# ============================================================================
# config_clk interfaces
# ============================================================================

# Register port masters
input_budget  config_clk $::config_latency $port_budget [get_ports {*_config_req *_config_write
                                                          *_config_addr[*] *_config_wdata[*]}]
output_budget config_clk $::config_latency $port_budget [get_ports {*_config_ack *_config_rdata[*]}]

# Resets and scan chain 15
input_budget  config_clk $::config_latency $reset_budget [get_ports {lower_config_rst_n upper_config_rst_n}]
input_budget  config_clk $::config_latency $scan_budget  [get_ports {lower_scan_in[15] upper_scan_in[15]}]
output_budget config_clk $::config_latency $scan_budget  [get_ports {lower_scan_out[15] upper_scan_out[15]}]

# ============================================================================
# Exceptions inside the instances
# ============================================================================

# The block's own exceptions, which only a flat run reaches. The crossings
# between sample_clk and config_clk are bounded to one sample period without
# hold checks, as in the block.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks config_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks config_clk] -to [get_clocks sample_clk]
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks config_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks config_clk]

# In func mode the scan inputs and both resets carry no hold check, as in
# the block, whose models have no hold arc on them.
if {$mode eq "func"} {
    set_false_path -hold -from [get_ports {*_scan_in[*] *_sample_rst_n *_config_rst_n}]
}
