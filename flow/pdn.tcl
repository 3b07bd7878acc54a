# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid, TopMetal1 straps as the supply pins
# ----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_2_scan

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps run the full height and are the block's supply pins, on
# which the chip's TopMetal2 grid lands. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins

# The rails climb to TopMetal1 by via stacks. Metal5 straps across the core
# were tried and closed every vertical track beside them, so Metal5 carries
# supply over the SRAMs only.
add_pdn_stripe -grid core -layer TopMetal1 \
    -width   $::env(STRAP_TM1_WIDTH) \
    -spacing $::env(STRAP_TM1_WIDTH) \
    -pitch   $::env(STRAP_TM1_PITCH) \
    -offset  [expr {$::env(STRAP_TM1_PITCH) / 4}] \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are upright Metal4 pins, crossed here by Metal5 stripes
# that the TopMetal1 straps above pick up.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
    -halo [lrepeat 4 $::env(SRAM_GRID_HALO)]

add_pdn_stripe -grid sram -layer Metal5 \
    -width   $::env(SRAM_M5_WIDTH) \
    -spacing $::env(SRAM_M5_WIDTH) \
    -pitch   $::env(SRAM_M5_PITCH) \
    -offset  [expr {$::env(SRAM_M5_PITCH) / 4}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Checks
# ============================================================================

set block  [ord::get_db_block]
set errors 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        puts "ERROR pdn: $net_name is missing or has no grid"
        incr errors
        continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    puts "ERROR pdn: $net_name has a pin on [[$box getTechLayer] getName]"
                    incr errors
                }
                incr pins
            }
        }
    }
    if {!$pins} {
        puts "ERROR pdn: $net_name has no TopMetal1 pin"
        incr errors
    }
    puts "Power grid: $net_name has $pins TopMetal1 pins"
}

# Every SRAM supply pin must reach the grid.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "ERROR pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr errors
        }
    }
}

# Nothing on TopMetal2, and Metal5 stripes over every SRAM
set layer_shapes {}
set stripes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            dict incr layer_shapes [$layer getName]
            if {[$layer getName] eq "Metal5" && ![$box isVia]} {
                lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
dict for {layer count} $layer_shapes {
    puts [format "Power grid: %6d shapes on %s" $count $layer]
}
if {[dict exists $layer_shapes TopMetal2]} {
    puts "ERROR pdn: the grid draws on TopMetal2"
    incr errors
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set over 0
    foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        if {$y0 >= [$box yMin] && $y1 <= [$box yMax]
            && min($x1, [$box xMax]) - max($x0, [$box xMin]) > 0.9 * [$box getDX]} {
            incr over
        }
    }
    if {$over < 4} {
        puts "ERROR pdn: [$inst getName] has $over Metal5 stripes across it"
        incr errors
    }
}

if {$errors} {
    error "pdn: $errors check(s) failed"
}

save_checkpoint 2_3_pdn
