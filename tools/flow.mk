# ----------------------------------------------------------------------------
# flow.mk
# Synthesis and layout tool invocations
# ----------------------------------------------------------------------------

# $(call synthesize,LOG)
synthesize = gatesyn --run-record $(basename $(1)).json tools/synth.tcl > $(1) 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null

# Metal-only ECO: antennas cured by bridges alone, without diodes, and the
# read-back's connectivity check, both by the layout tool's own means
export ECO_ROUTE_OPTIONS = -bridge_antennas
export ECO_WIRING_CHECK  = tools/eco_wiring.tcl

# Layout tool command for scripts that call it themselves
export LAYOUT_TOOL = laypnr
