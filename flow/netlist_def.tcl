# ----------------------------------------------------------------------------
# netlist_def.tcl
# Synthesized netlist as an unplaced DEF for sign-off
# ----------------------------------------------------------------------------

source flow/load.tcl

read_verilog $::env(NETLIST_DEF_INPUT)
link_design $::env(DESIGN)

# Release 1.0's die and core, so that the DEF carries the block's outline
initialize_floorplan -die_area {0 0 4464.96 1130.22} -core_area {7.68 7.56 4457.28 1122.66} -site CoreSite
write_def $::env(NETLIST_DEF_OUTPUT)
