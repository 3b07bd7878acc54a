# ----------------------------------------------------------------------------
# kinross_1_4_synth.toml
# Release 1.4's synthesized netlist against release 1.3's
# ----------------------------------------------------------------------------

include = "signoff/kinross.limits.toml"
name    = "kinross-1.4-synth"
design  = "build/eco/design.json"

# ============================================================================
# Files
# ============================================================================

# The patched RTL's netlist stands as the layout, unplaced, and release
# 1.3's netlist as the reference, so that the equivalence check lists every
# register whose next state differs between them.
[files]
synth = "build/kinross_1_3/1_synth.v"
def   = "build/kinross_1_4/1_synth.def"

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
