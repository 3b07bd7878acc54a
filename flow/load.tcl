# ----------------------------------------------------------------------------
# load.tcl
# Technology, libraries and parasitics for every layout stage
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

# Slow corner, where setup binds
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(MACRO_LIB_DIR)/${macro}_slow_1p08V_125C.lib
}

# Reads the stage's checkpoint and the constraints, with wire values.
proc load_checkpoint {name} {
    read_db $::env(BUILD_DIR)/$name.odb
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
    set_dont_use $::env(LAYOUT_DONT_USE)
}

# Writes the stage's checkpoint as a database and a DEF.
proc save_checkpoint {name} {
    write_db  $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
