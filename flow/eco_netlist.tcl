# ----------------------------------------------------------------------------
# eco_netlist.tcl
# Verilog netlist of the ECO's start DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_START_DEF)

# Written as eco_readback.tcl writes the patched netlist, so that the two
# compare line by line.
write_verilog $::env(ECO_DIR)/6_start.v
