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

# The layout tool's own extraction reads the clock tree about 0.15 ns
# earlier than sign-off and cannot scale, so this step runs in OpenROAD.

# ============================================================================
# Via resistance
# ============================================================================

# Cut resistance per layer and per via is taken from the kit's technology
# LEF, as sign-off takes it, whatever the flow's copy says.
set tech [ord::get_db_tech]
set channel [open $::env(EXTRACT_VIA_LEF)]
set layer ""
set cut 0
set kit_resistance {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line - layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - value]} {
        dict set kit_resistance $layer $value
    } elseif {[regexp {^END\s+(\S+)} $line - ended] && $ended eq $layer} {
        set layer ""
        set cut 0
    }
}
close $channel
if {![dict size $kit_resistance]} {
    error "extract: no cut resistance in $::env(EXTRACT_VIA_LEF)"
}

set changed 0
dict for {name value} $kit_resistance {
    set cut_layer [$tech findLayer $name]
    if {$cut_layer eq "NULL"} {
        error "extract: the layout has no layer $name"
    }
    if {[$cut_layer getResistance] != $value} {
        incr changed
    }
    $cut_layer setResistance $value
    puts [format "extract: %-8s %6.2f ohm per cut" $name $value]
}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [dict exists $kit_resistance [$box_layer getName]]} {
            set value [dict get $kit_resistance [$box_layer getName]]
            if {[$via getResistance] != $value} {
                incr changed
            }
            $via setResistance $value
            break
        }
    }
}
puts "extract: $changed cut layers and vias differed from the flow's technology LEF"

# ============================================================================
# Corners
# ============================================================================

# One extraction at nominal with the kit's rules. Every corner keeps the
# nominal resistance and scales the ground and coupling capacitance alone.
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
dict for {corner factor} $::env(EXTRACT_CAP_FACTOR) {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef $::env(BUILD_DIR)/${stage}_$corner.spef
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
}
