# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a layout checkpoint
# ----------------------------------------------------------------------------

set stage $::env(NETLIST_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

# Fill and decap cells have no function and are left out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(BUILD_DIR)/$stage.v
