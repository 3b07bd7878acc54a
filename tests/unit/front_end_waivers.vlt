// ----------------------------------------------------------------------------
// front_end_waivers.vlt
// Lint waiver for the clock gate cell model
// ----------------------------------------------------------------------------

`verilator_config

// The cell model holds its enable in a latch by design
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.v"
