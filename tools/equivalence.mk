# ----------------------------------------------------------------------------
# equivalence.mk
# Equivalence of the flow's last netlist to the RTL
# ----------------------------------------------------------------------------

# The netlist to prove, the placed one unless the caller names another.
# The project's make files use the tool-neutral names below.
EQUIVALENCE_NETLIST ?= $(BUILD_DIR)/3_place.v
EQCHECK_NETLIST     ?= $(EQUIVALENCE_NETLIST)
EQCHECK_WALL_S  ?= 3600

EQCHECK_DIR      = $(BUILD_DIR)/eqcheck
EQCHECK_INPUTS   = $(EQCHECK_DIR)/inputs
EQCHECK_LIBS     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_LIBS)
EQCHECK_CLOCKS   = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

export EQCHECK_LIBS EQCHECK_CLOCKS EQCHECK_WALL_S

.PHONY: eqcheck equivalence

equivalence: eqcheck

eqcheck: $(EQCHECK_NETLIST) $(EQCHECK_INPUTS)/reference.v $(EQCHECK_INPUTS)/stages/ladder.txt \
         tools/eqcheck.sh tools/eqcheck_job.yaml
	@test -n "$(EQCHECK_CLOCKS)" || { echo "eqcheck: design.json lists no clocks"; exit 1; }
	tools/eqcheck.sh $(EQCHECK_NETLIST) $(EQCHECK_DIR)

# ============================================================================
# Reference
# ============================================================================

# Scan outputs are left out, because the RTL drives them low and the
# stitched netlist does not.
$(EQCHECK_INPUTS)/reference.v: design.json $(RTL_FILES) $(MACRO_LIBS) tools/equivalence.mk
	mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_INPUTS)/reference.findings --threads $(THREADS) \
	    -o $@ $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1

# ============================================================================
# Stages of synthesis
# ============================================================================

# Synthesis runs again with its stages into this folder. Its netlist must
# equal the flow's, or the stages would describe another design.
$(EQCHECK_INPUTS)/stages/ladder.txt: $(BUILD_DIR)/1_synth.v tools/eqcheck_stages.tcl tools/synth.tcl
	rm -rf $(EQCHECK_INPUTS)/stages
	mkdir -p $(EQCHECK_INPUTS)/stages $(EQCHECK_DIR)/reports
	SYNTH_NETLIST=$(EQCHECK_DIR)/1_synth.v REPORT_DIR=$(EQCHECK_DIR)/reports \
	EQCHECK_STAGES=$(EQCHECK_INPUTS)/stages \
	    gatesyn tools/eqcheck_stages.tcl > $(EQCHECK_DIR)/stages.log 2>&1
	cmp $(EQCHECK_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v
	test -s $@
