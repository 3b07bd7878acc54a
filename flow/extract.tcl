# ----------------------------------------------------------------------------
# extract.tcl
# Corner parasitics of a routed stage
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set stage    $::env(EXTRACT_STAGE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BUILD_DIR)/$stage.def

# A stage without routed clock wires would give a SPEF of pin loads only.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "extract: $stage has no routed clock net"
}

# The kit's rules at nominal, scaled to each corner's RC as sign-off takes
# it. The layout tool's own extraction reads the clock tree about 0.15 ns
# earlier than sign-off and cannot scale, so this step runs in OpenROAD.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set applied 1.0
dict for {corner factor} $::env(EXTRACT_RC_FACTOR) {
    set step [expr {$factor / $applied}]
    adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
    set applied $factor
    set spef $::env(BUILD_DIR)/${stage}_$corner.spef
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
}
