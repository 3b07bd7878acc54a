# ----------------------------------------------------------------------------
# kinross.sdc
# Timing constraints of the receiver macro, both modes
# ----------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE (func or shift), func if it is unset.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "kinross.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clocks
# ============================================================================

set sample_period [dict get {func 8.0 shift 40.0} $mode]
set config_period 40.0

create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name config_clk -period $config_period [get_ports config_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

set test_level [dict get {func 0 shift 1} $mode]

# Scan enable is static within a mode: low in func, high in shift.
set_case_analysis $test_level [get_ports scan_en]
# Test mode is static within a mode and bypasses the reset synchronizers when high.
set_case_analysis $test_level [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {config_ack config_rdata[*] scan_out[*]}]

# The SRAM views limit their outputs to 6.4e-14 pF, a unit slip for the
# 64 fF that their tables reach, so the outputs are held to 64 fF here.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                      -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set sample_edge [at_mean_arrival sample_clk]
set config_edge [at_mean_arrival config_clk]

proc input_budget {edge late ports} {
    set_input_delay {*}$edge -max $late $ports
    set_input_delay {*}$edge -min 0.0   $ports
}

proc output_budget {edge late ports} {
    set_output_delay {*}$edge -max $late $ports
    set_output_delay {*}$edge -min 0.0   $ports
}

# Late budgets in ns. Every port takes 16 ns in shift mode.
set adc_budget   [dict get {func 3.6 shift 16.0} $mode]
set chain_budget [dict get {func 2.8 shift 16.0} $mode]
set reset_budget [dict get {func 0.0 shift 16.0} $mode]
set scan_budget  [dict get {func 0.0 shift 16.0} $mode]
set port_budget  16.0

# Chain 15 holds the config_clk flops, the other chains the sample_clk flops.
set sample_scan_in  {}
set sample_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend sample_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend sample_scan_out [get_ports "scan_out\[$chain\]"]
}
set config_scan_in  [get_ports {scan_in[15]}]
set config_scan_out [get_ports {scan_out[15]}]

# ============================================================================
# sample_clk interfaces
# ============================================================================

# ADC capture block
input_budget $sample_edge $adc_budget [get_ports {adc_reference_data[*] adc_test_data[*]}]

# Abutted instances
input_budget  $sample_edge $chain_budget [get_ports {trigger_in strobe_in chain_in_data[*]
                                                     chain_in_tag[*] chain_in_valid chain_out_ready}]
output_budget $sample_edge $chain_budget [get_ports {trigger_out strobe_out chain_out_data[*]
                                                     chain_out_tag[*] chain_out_valid chain_in_ready}]

# Reset
input_budget $sample_edge $reset_budget [get_ports sample_rst_n]

# Scan chains 0 to 14
input_budget  $sample_edge $scan_budget $sample_scan_in
output_budget $sample_edge $scan_budget $sample_scan_out

# Test controls
if {$mode eq "shift"} {
    input_budget $sample_edge 16.0 [get_ports {scan_en test_mode}]
}

# ============================================================================
# config_clk interfaces
# ============================================================================

# Register port master
input_budget  $config_edge $port_budget [get_ports {config_req config_write config_addr[*] config_wdata[*]}]
output_budget $config_edge $port_budget [get_ports {config_ack config_rdata[*]}]

# Reset
input_budget $config_edge $reset_budget [get_ports config_rst_n]

# Scan chain 15
input_budget  $config_edge $scan_budget $config_scan_in
output_budget $config_edge $scan_budget $config_scan_out

# ============================================================================
# Exceptions in func mode
# ============================================================================

if {$mode eq "func"} {
    # The scan ports carry data only in shift mode, where their budgets
    # hold. In func mode nothing outside reads them, so they are bounded to
    # one sample period and their hold checks are dropped.
    set_max_delay $sample_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay $sample_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]

    # sample_rst_n is asynchronous to sample_clk and enters only the first
    # stage of its synchronizer. Bound it to one sample period and drop the
    # hold check, which a synchronizer input cannot meet by design.
    set_max_delay $sample_period -ignore_clock_latency -from [get_ports sample_rst_n]
    set_false_path -hold -from [get_ports sample_rst_n]

    # config_rst_n clears the config synchronizer and, through it, the
    # register port at any time. Bound that path to one sample period and
    # drop its removal check, because assertion is asynchronous by design.
    set_max_delay $sample_period -ignore_clock_latency -from [get_ports config_rst_n]
    set_false_path -hold -from [get_ports config_rst_n]
}

# ============================================================================
# Crossings between sample_clk and config_clk
# ============================================================================

# The held address, data and write flag cross to sample_clk qualified by the
# request level, which takes two sample_clk edges through its synchronizer.
# Bound them to one sample period, so they settle before the request is seen,
# and drop the hold check, which is meaningless between asynchronous clocks.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks config_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks config_clk] -to [get_clocks sample_clk]

# The read data and acknowledge level cross back to config_clk in the same
# way. The same bound keeps the read data ahead of the synchronized
# acknowledge, and the hold check is dropped for the same reason.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks config_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks config_clk]
