# ----------------------------------------------------------------------------
# settings.mk
# Flow settings of the receiver macro, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and machine
# ============================================================================

$(if $(FLOW_HOME),,$(error FLOW_HOME must name the flow scripts' folder, for the kit's platform files))

export DESIGN             = kinross
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/ihp-sg13g2
export BUILD_DIR          = build/$(DESIGN)
export REPORT_DIR         = $(BUILD_DIR)/reports
export LOG_DIR            = $(BUILD_DIR)/logs
export SDC_FILE           = constraints/kinross.sdc
export THREADS            = 8

export MACRO_NAMES        = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_LIB_DIR      = $(BUILD_DIR)/lib
export RTL_FILES         ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_NETLIST      = $(BUILD_DIR)/1_synth.v
export SYNTH_EFFORT       = medium

# Scan flops come in by the swap after the floorplan, and only the
# instantiated clock gates are wanted.
export DONT_USE_CELLS     = sg13g2_lgcp_1 sg13g2_sighold \
                            sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                            sg13g2_dlygate* sg13g2_antennanp

# ============================================================================
# Floorplan
# ============================================================================

# CORE_SIZE (width and height in um) freezes the outline, else it follows
# the netlist at CORE_UTILIZATION.
export CORE_SIZE          =
export CORE_UTILIZATION   = 0.62
export CORE_ASPECT_RATIO  = 4.0
export CORE_MARGIN_X      = 7.68
export CORE_MARGIN_Y      = 7.56
export SIGNAL_LAYERS      = Metal2-Metal5
export MACRO_HALO         = 5.0
export MACRO_CHANNEL      = 40.0

# Pin pairs, x from the core's west edge in um
export TRIGGER_PAIR_X     = 300.0
export CHAIN_PAIR_WEST    = 3900.0
export CHAIN_PAIR_EAST    = 4100.0

# ============================================================================
# Scan
# ============================================================================

export SCAN_FLOP          = sg13g2_sdfrbp_1
export SCAN_CHAINS        = 16
export SCAN_COLUMN        = 40.0

# ============================================================================
# Power grid
# ============================================================================

export RAIL_WIDTH         = 0.44
export STRAP_TM1_WIDTH    = 4.0
export STRAP_TM1_PITCH    = 60.0
export SRAM_M5_WIDTH      = 2.0
export SRAM_M5_PITCH      = 20.0
export SRAM_GRID_HALO     = 4.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.68
export PLACE_TIMING       = 1
export LAYOUT_DONT_USE    = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                            sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_antennanp
