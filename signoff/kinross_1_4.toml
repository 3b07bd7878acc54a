# ----------------------------------------------------------------------------
# kinross_1_4.toml
# Sign-off configuration of release 1.4, a metal-only ECO
# ----------------------------------------------------------------------------

include = "signoff/kinross.limits.toml"
name    = "kinross-1.4"
design  = "build/eco/design.json"

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/kinross_1_4/1_synth.v"
def   = "build/kinross_1_4/6_final.def"
gds   = "build/kinross_1_4/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# Release 1.4 changes only metal and via layers of release 1.3's final
# layout, whose base masks are made. The netlist keeps every cell and
# connection but those of the two spare cells that the ECO uses and of the
# two registers whose inputs they drive. The layers listed hold the power
# grid's top straps and every layer above the signal routing. Metal1 is
# left out, because the Via1 cuts of the touched nets carry Metal1
# enclosures, which move with the cuts.
[frozen]
start  = "build/kinross_1_3/6_final.def"
keep   = ["base_layers", "netlist", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_10_mux2_1_0", "spare_10_mux2_1_1", "registers.dropped$_DFFE_PP0P_", "registers.pulse_write$_DFF_PP0_"]
reason = "metal-only ECO of release 1.4: two spare mux2 cells are rewired into the next states of DROPPED and of the pulse-parameter write"

# ============================================================================
# Goals
# ============================================================================

# Power on the workload at the typical corner, as for release 1.3, and a
# metal-only change. The rerouted nets are exactly the 8 that the ECO stage
# lists as touched (build/kinross_1_4/eco/eco_touched.txt), since every
# touched net changes and no other may.
[[goal]]
figure = "power_mw"
max    = 125

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 8
max    = 8

# ============================================================================
# Bench runs at the CIC slice thresholds
# ============================================================================

# The bench holds twelve runs, the most that sign-off takes, so the runs on
# both sides of every slice threshold come in as a second bench of the same
# top for the mutant and coverage checks. make slices runs them as well.
[[extra_bench]]
top      = "kinross_tb"
files    = ["build/eco/src/tb/kinross_bench_pkg.sv", "build/eco/src/tb/register_master.sv",
            "build/eco/src/tb/chain_checker.sv", "build/eco/src/tb/pin_checker.sv",
            "build/eco/src/tb/kinross_tb.sv"]
plusargs = ["+test=ratio4096 +cases=build/eco/src/tests/cases/ratio_slices/r8",
            "+test=ratio4096 +cases=build/eco/src/tests/cases/ratio_slices/r9",
            "+test=ratio4096 +cases=build/eco/src/tests/cases/ratio_slices/r64",
            "+test=ratio4096 +cases=build/eco/src/tests/cases/ratio_slices/r65",
            "+test=ratio4096 +cases=build/eco/src/tests/cases/ratio_slices/r512",
            "+test=ratio4096 +cases=build/eco/src/tests/cases/ratio_slices/r513"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kinross.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kinross.sdc"]

# ============================================================================
# Decks
# ============================================================================

# The kit's extra rule sets are left out of the release run, as a release
# run of a block over 10,000 cells leaves them out: single-threaded, their
# largest part takes about 4.4 hours on this layout. They run once on their
# own by make drc-extra.
[decks]
extra_rules = false

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["port.request", "registers.acknowledge"]
reason = "request and acknowledge levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from   = ["port.held_address", "port.held_wdata", "port.held_write"]
reason = "held access, stable while the request level is high and read only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["registers.read_data"]
reason = "held read data, stable while the acknowledge level is high and taken only when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from   = ["sample_rst_n", "config_rst_n"]
modes  = ["func"]
reason = "reset pins, each released through its own two-flop synchronizer"
