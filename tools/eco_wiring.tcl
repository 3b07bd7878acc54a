# ----------------------------------------------------------------------------
# eco_wiring.tcl
# Wiring check of the patched layout, by laypnr
# ----------------------------------------------------------------------------

# Opens, dead ends, rings and joints by metal alone, over the whole design;
# the fault count is the result of this script.
check_wiring -verbose
