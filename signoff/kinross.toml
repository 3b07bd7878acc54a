# ----------------------------------------------------------------------------
# kinross.toml
# Sign-off configuration of the receiver macro
# ----------------------------------------------------------------------------

include = "signoff/kinross.limits.toml"
design  = "design.json"

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/kinross/1_synth.v"
def   = "build/kinross/6_final.def"
gds   = "build/kinross/6_final.gds"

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

# The kit's extra rule sets are left out, as a release run of a block over
# 10,000 cells leaves them out: single-threaded, they take over two hours on
# this layout. Five of their six parts ran on a trial routed layout (run 05)
# and found nothing; the sixth had not ended after 100 minutes.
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
