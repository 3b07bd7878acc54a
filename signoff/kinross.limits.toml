# ----------------------------------------------------------------------------
# kinross.limits.toml
# Sign-off limits of the receiver macro
# ----------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "config_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Ports
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["trigger_*", "strobe_*", "chain_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["config_req", "config_write", "config_addr", "config_wdata", "config_ack", "config_rdata"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 50

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 50

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Goals
[[goal]]
figure = "bench_tap_products_per_thousand_cycles"
min = 16000

[[goal]]
figure = "bench_trigger_gate_cycles"
max = 4

[[goal]]
figure = "bench_chain_pass_cycles"
max = 3

[[goal]]
figure = "bench_regeneration_cycles"
max = 16384

[[goal]]
figure = "macro_area_um2"
min = 766000

# Outline frozen with the RTL: core 4449.60 x 1115.10 um, die 4464.96 x 1130.22 um
[[goal]]
figure = "die_area_um2"
max = 5046388
