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
export REPORT_DIR         = $(BUILD_DIR)/reports
export LOG_DIR            = $(BUILD_DIR)/logs
export SDC_FILE           = constraints/kinross.sdc
export THREADS            = 8

export MACRO_NAMES        = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_LIB_DIR      = $(BUILD_DIR)/lib
SOURCE_RTL_FILES         := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# ============================================================================
# Release
# ============================================================================

# The main sources build release 1.6. Releases 1.0 to 1.5 are rebuilt from
# their own commits (flow/Makefile.releases).
export RELEASE           ?= 1.6

ifeq ($(RELEASE),1.6)
export BUILD_DIR          = build/$(DESIGN)_1_6
export RTL_FILES          = $(SOURCE_RTL_FILES)
else
$(error RELEASE is 1.6; earlier releases are rebuilt from their own commits)
endif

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
# the netlist at CORE_UTILIZATION. Frozen with the RTL at the size that the
# first synthesis gave at 62%: 295 rows of 9,270 sites.
export CORE_SIZE          = 4449.60 1115.10
export CORE_UTILIZATION   = 0.62
export CORE_ASPECT_RATIO  = 4.0
export CORE_MARGIN_X      = 7.68
export CORE_MARGIN_Y      = 7.56
export SIGNAL_LAYERS      = Metal2-Metal5
export MACRO_HALO         = 5.0
export MACRO_CHANNEL      = 40.0

# Release 1.0's die, rows, SRAM places and pins, which releases 1.2 and 1.3 keep
export START_DEF          = signoff/kinross_1_0_start.def
export START_PINS         = $(BUILD_DIR)/2_0_start_pins.def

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

# ============================================================================
# Reset trees
# ============================================================================

# Each reset is rebuilt from its test-mode multiplexer after global
# placement, with at most RESET_FANOUT loads (the kit's fanout limit) on a
# buffer, none farther than RESET_MAX_REACH (um) from it, and at most
# RESET_MAX_DEPTH levels. The sizes below are stepped up until the slew at
# every load of the tree is under RESET_MAX_SLEW (ns, slow corner).
export RESET_COUNT        = 2
export RESET_FANOUT       = 8
export RESET_MAX_REACH    = 1200
export RESET_MAX_DEPTH    = 6
export RESET_MAX_SLEW     = 0.50
export RESET_BUFFERS      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Cell between a reset port's buffer and the synchronizer that it clears
export RESET_PORT_DELAY_CELL = sg13g2_dlygate4sd1_1

# Stage whose routed trees are checked, and the least recovery and removal
# slack (ns) that the check passes
export RESET_STAGE       ?= 6_final
export RESET_MIN_SLACK   ?= 0.0

# ============================================================================
# Clock tree
# ============================================================================

# Trunk and spine stages of sample_clk, and the leaves of every tree
export CTS_SPINE_CELL     = sg13g2_buf_16
export CTS_TRUNK_STAGES   = 4
export CTS_CLUSTER_SIZE   = 8
export CTS_MAX_SKEW       = 0.15

# config_clk gets CTS_CONFIG_CELL delay cells at its root, CTS_CONFIG_INSET
# (um) inside its pin, until its registers' mean arrival at the slow corner
# reaches CTS_CONFIG_TARGET (ns). One cell adds about 0.25 ns, so the mean
# ends up to a cell above the target, inside the 2.2 to 2.7 ns window.
export CTS_CONFIG_CELL    = sg13g2_dlygate4sd1_1
export CTS_CONFIG_INSET   = 20
export CTS_CONFIG_TARGET  = 2.32
export CTS_CONFIG_STAGES  = 12

# SRAM clock pins lead the registers' mean by CTS_SRAM_EARLY (ns) on the
# estimates. With the corners extracted as sign-off defines them, the routed
# chains come 0.03 to 0.04 ns later against the registers than global route
# estimated (runs 14 and 16), and the routed block can only delay a pin by
# a step buffer, not hasten it, so the estimate aims 0.04 ns earlier than
# the routed block's ECO_SRAM_EARLY. Each
# chain is launched by CTS_SRAM_CELL beside a tree net within
# CTS_SRAM_REACH (um) of the pin, takes step cells at the pin and ends in
# one of CTS_SRAM_SIZES, none that lets the slew along the chain pass
# CTS_SRAM_SLEW (ns, slow corner). CTS_SRAM_DELAY (ns) is the first guess of
# a new chain's delay.
export CTS_SRAM_EARLY     = 0.29
export CTS_SRAM_REACH     = 600
export CTS_SRAM_CELL      = sg13g2_buf_8
export CTS_SRAM_STEP_CELL = sg13g2_buf_2
export CTS_SRAM_SIZES     = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_SRAM_DELAY     = 0.15
export CTS_SRAM_SLEW      = 0.25

export CTS_SETUP_MARGIN   = 0.10
export CTS_HOLD_MARGIN    = 0.10

# ============================================================================
# Global route
# ============================================================================

# Capacity kept back per layer, most where the pins crowd Metal2
export GRT_ADJUST_METAL2  = 0.65
export GRT_ADJUST_METAL3  = 0.50
export GRT_ADJUST_UPPER   = 0.15
export GRT_ITERATIONS     = 50

# Register mean (ns, slow corner, on the global routes) that the quarters
# are trimmed to. Sign-off's slow corner, with maximum RC, reads the
# routed tree about 0.16 ns later.
export GRT_CLOCK_AIM      = 2.42
export GRT_QUARTER_STEP   = 0.06
export GRT_QUARTER_FIRST  = sg13g2_buf_16 sg13g2_buf_8
export GRT_QUARTER_LAST   = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4

# Slew and capacitance margins (%) and the longest wire (um) of the last
# repair before routing. Branches of the buffered tie nets to the registers
# without reset spanned up to 1.75 mm from an inverter of the smallest size,
# which sign-off read at 2.64 ns of slew (limit 2.507) while the flow's own
# extraction left those loads unjoined and read 0.58 ns.
export GRT_SLEW_MARGIN    = 15
export GRT_CAP_MARGIN     = 10
export GRT_MAX_WIRE       = 800

export GRT_SETUP_MARGIN   = 0.05
export GRT_HOLD_MARGIN    = 0.08
export GRT_MIN_SLACK      = -0.05
export ANTENNA_CELL       = sg13g2_antennanp
export ANTENNA_MARGIN     = 10

# ============================================================================
# Detailed route
# ============================================================================

export DRT_END_ITERATION  = 64

# ============================================================================
# Clock balance on the routed block
# ============================================================================

# Band (ns, slow corner, extracted) that each register leaf is sized into,
# the sizes tried, the passes over the tree and the clock slew (ns) that
# no resize may pass
export ECO_CLOCK_EARLIEST = 2.50
export ECO_CLOCK_LATEST   = 2.62
export ECO_CLOCK_SIZES    = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export ECO_CLOCK_ROUNDS   = 3
export ECO_CLOCK_SLEW     = 0.20

# Register leaves sized down for power within the band (1 on), and the
# share of paths with slack (percent) whose cells are sized down after the
# setup repair, down to ECO_POWER_MARGIN (ns, on the extracted wires)
export ECO_CLOCK_POWER    = 1
export ECO_POWER_RECOVER  = 100
export ECO_POWER_MARGIN   = 0.70

# SRAM lead over the balanced registers (ns, slow corner, extracted), the
# error (ns) beyond which an early pin gets a step buffer, and the hold and
# setup margins of the repair that follows the balance. Its setup slack on
# these wires read within 0.01 ns of sign-off's in run 16 (0.424 against
# 0.433), so its margin is the aim of +0.471 ns with a little over.
export ECO_SRAM_EARLY     = 0.25
export ECO_SRAM_STEP      = 0.04
export ECO_HOLD_MARGIN    = 0.03
export ECO_SETUP_MARGIN   = 0.50

# The config_clk registers' mean arrival at the slow corner is brought
# within half of ECO_CONFIG_STEP (ns, about one delay cell) of
# ECO_CONFIG_TARGET, the middle of the insertion window, and the cells are
# then swapped between ECO_CONFIG_CELLS (faster, slower; one footprint).
export ECO_CONFIG_TARGET  = 2.45
export ECO_CONFIG_STEP    = 0.20
export ECO_CONFIG_CELLS   = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# ============================================================================
# Finish
# ============================================================================

export FILL_CELLS         = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_FILES          = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                            $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/gds/$(macro).gds)

# ============================================================================
# Extraction
# ============================================================================

# The corners are sign-off's: one extraction with the kit's rules and cut
# resistances, the resistance at nominal in every corner, and the ground and
# coupling capacitance scaled by the factor below.
export EXTRACT_RULES      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export EXTRACT_VIA_LEF    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export EXTRACT_CAP_FACTOR = slow 1.12 typ 1.00 fast 0.88

# ============================================================================
# Clock check
# ============================================================================

# Insertion delay (ns, at the slow corner) over every sink with a guard
# band inside it, skew (ns, at every corner and in both modes) and the SRAM
# lead (ns, slow corner)
export CLOCK_STAGE       ?= 6_final
export CLOCK_INSERTION   ?= 2.2 2.7
export CLOCK_GUARD       ?= 0.03
export CLOCK_SKEW        ?= 0.6
export CLOCK_SRAM_EARLY  ?= 0.2 0.3

# ============================================================================
# Spare cells
# ============================================================================

# Groups along the strip, one every SPARE_PITCH (um) in each half of the
# core height, with these cells and counts in each. Release 1.1's groups,
# placed before global placement.
export SPARE_PITCH        = 300
export SPARE_CELLS        = sg13g2_sdfrbp_1 2 sg13g2_nand2_2 4 sg13g2_nor2_2 4 sg13g2_inv_2 2 \
                            sg13g2_mux2_1 2 sg13g2_buf_2 2
