# ----------------------------------------------------------------------------
# two_instances.sdc
# Functional constraints of two abutted instances
# ----------------------------------------------------------------------------

# The mean insertion delay of each clock comes from the loaded model, set by
# the timing script as sample_latency and config_latency in ns.
foreach name {sample_latency config_latency} {
    if {![info exists ::$name]} {
        error "two_instances.sdc: $name is not set"
    }
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name sample_clk -period 8.0  [get_ports sample_clk]
create_clock -name config_clk -period 40.0 [get_ports config_clk]

# The clocks are ideal at the instance pins but marked as propagated. With an
# ideal clock the analyser puts the edge at each model's internal registers
# and takes the model's clock tree path off both launch and capture, which
# makes a path between instances optimistic by the spread of that tree.
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The models' setup and hold arcs already hold the block's 5% variation, but
# their clock-to-output arcs are the routed delays without it. The derate is
# therefore put on cell delays only, and the checks are left alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 0 [get_ports {lower_scan_en upper_scan_en lower_test_mode upper_test_mode}]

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

# ============================================================================
# sample_clk interfaces
# ============================================================================

# ADC capture blocks
input_budget sample_clk $::sample_latency 3.6 [get_ports {*_adc_reference_data[*] *_adc_test_data[*]}]

# Chip below the lower instance
input_budget  sample_clk $::sample_latency 2.8 [get_ports {lower_trigger_in lower_strobe_in
                                                         lower_chain_in_data[*] lower_chain_in_tag[*]}]
output_budget sample_clk $::sample_latency 2.8 [get_ports lower_chain_in_ready]

# Result reader above the upper instance
input_budget  sample_clk $::sample_latency 2.8 [get_ports upper_chain_out_ready]
output_budget sample_clk $::sample_latency 2.8 [get_ports {upper_trigger_out upper_strobe_out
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
input_budget  sample_clk $::sample_latency 0.0 [get_ports {lower_sample_rst_n upper_sample_rst_n}]
input_budget  sample_clk $::sample_latency 0.0 $sample_scan_in
output_budget sample_clk $::sample_latency 0.0 $sample_scan_out

# ============================================================================
# config_clk interfaces
# ============================================================================

# Register port masters
input_budget  config_clk $::config_latency 16.0 [get_ports {*_config_req *_config_write
                                                          *_config_addr[*] *_config_wdata[*]}]
output_budget config_clk $::config_latency 16.0 [get_ports {*_config_ack *_config_rdata[*]}]

# Resets and scan chain 15
input_budget  config_clk $::config_latency 0.0 [get_ports {lower_config_rst_n upper_config_rst_n}]
input_budget  config_clk $::config_latency 0.0 [get_ports {lower_scan_in[15] upper_scan_in[15]}]
output_budget config_clk $::config_latency 0.0 [get_ports {lower_scan_out[15] upper_scan_out[15]}]
