# ----------------------------------------------------------------------------
# kinross_1_6.toml
# Sign-off configuration of release 1.6
# ----------------------------------------------------------------------------

include = "signoff/kinross.limits.toml"
name    = "kinross-1.6"
design  = "design.json"

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/kinross_1_6/1_synth.v"
def   = "build/kinross_1_6/6_final.def"
gds   = "build/kinross_1_6/6_final.gds"

# ============================================================================
# Frozen chip view
# ============================================================================

# Release 1.6, like releases 1.2 to 1.5, keeps release 1.0's outline, pins
# and pin order, so that the chip's floorplan and column stay as they are. The
# start holds release 1.0's die, core rows, tracks, SRAM macros and pins.
[frozen]
start  = "signoff/kinross_1_0_start.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces release 1.5 in the chip's floorplan, which keeps release 1.0's outline and pins"

# ============================================================================
# Goals
# ============================================================================

# Power on the workload at the typical corner, 13% below release 1.2's
# 143.9 mW, as for release 1.3
[[goal]]
figure = "power_mw"
max    = 125

# ============================================================================
# Bench runs at the CIC slice thresholds
# ============================================================================

# The bench holds twelve runs, the most that sign-off takes, so the runs on
# both sides of every slice threshold come in as a second bench of the same
# top for the mutant and coverage checks. make slices runs them as well.
[[extra_bench]]
top      = "kinross_tb"
files    = ["tb/kinross_bench_pkg.sv", "tb/register_master.sv", "tb/chain_checker.sv",
            "tb/pin_checker.sv", "tb/kinross_tb.sv"]
plusargs = ["+test=ratio4096 +cases=tests/cases/ratio_slices/r8",
            "+test=ratio4096 +cases=tests/cases/ratio_slices/r9",
            "+test=ratio4096 +cases=tests/cases/ratio_slices/r64",
            "+test=ratio4096 +cases=tests/cases/ratio_slices/r65",
            "+test=ratio4096 +cases=tests/cases/ratio_slices/r512",
            "+test=ratio4096 +cases=tests/cases/ratio_slices/r513"]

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
reason = "reset pins, each released through its own two-flop synchronizer; sample_rst_n also clears the acknowledge synchronizer on config_clk, whose input is low when the pin releases it"

# ============================================================================
# Faults
# ============================================================================

# Release 1.4's register port and point control, each of which the bench
# must catch: a write lost to a sample-domain reset, and a new point that
# starts at the aborted point's first output. Release 1.5's point control
# differs only at LANES = 8, which the bench cannot take, so make
# bench-lanes-8 plants that one in its failing form.
[[fault]]
patch = "tests/faults/register_port_release_1_4.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/point_control_release_1_4.patch"
fails = "bench"
