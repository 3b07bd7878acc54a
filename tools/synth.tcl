# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for the receiver macro
# ----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only. The SRAM views are the flow's corrected copies, read
# last because the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(MACRO_LIB_DIR)/${macro}_slow_1p08V_125C.lib
}

# The LEF views give real wire loads in place of the library's wire load model.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Rules
# ============================================================================

# Keep every register of the source, so that the RTL check can pair them and
# no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {sample_rst_n config_rst_n}

# ============================================================================
# Design
# ============================================================================

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

# ============================================================================
# Results
# ============================================================================

report_results                      > $report_dir/synth_results.txt
report_cell_usage                   > $report_dir/synth_cells.txt
report_design_area                  > $report_dir/synth_area.txt
report_estimate                     > $report_dir/synth_estimate.txt
report_checks -path_count 10        > $report_dir/synth_paths.txt

write_netlist $::env(SYNTH_NETLIST)
