# ----------------------------------------------------------------------------
# macro_capture.tcl
# Registers that capture an SRAM output, placed at its pin
# ----------------------------------------------------------------------------

# An SRAM's clock to output takes 5.6 ns of the 8 ns period at the slow
# corner, which leaves a register that captures a read output too little
# time for a long wire. Left to global placement, such registers follow the
# logic that they feed: in run 16 the capture registers of the low half of
# coefficient bank A lay 1.5 to 2.1 mm east of their SRAM, beside the
# coefficient generator, and were the worst setup paths. Each register whose
# D pin is the only load of an SRAM output is therefore put just outside the
# SRAM's pin edge, under its pin, held while global placement runs, and then
# released to legalisation and repair. The path from it onward starts at a
# register and has the whole period.
#
# Procedures: place_macro_capture before global placement,
# release_macro_capture after it.

proc capture_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            lappend loads $other
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        return ""
    }
    return $inst
}

# Whether a cell of WIDTH at X on the row at Y keeps a site clear of every
# cell taken so far
proc clear_at {y x width site_width} {
    foreach other $::macro_taken {
        lassign $other other_y other_x other_width
        if {$other_y == $y && $x < $other_x + $other_width + $site_width
                && $other_x < $x + $width + $site_width} {
            return 0
        }
    }
    return 1
}

proc place_macro_capture {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Cells already held, such as the spares, are kept clear of.
    set ::macro_capture {}
    set ::macro_taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [$inst getPlacementStatus] ne "PLACED"} {
            lassign [$inst getLocation] x y
            lappend ::macro_taken [list $y $x [[$inst getMaster] getWidth]]
        }
    }
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        # The south row is mirrored, so its pins face north; the north row's
        # face south.
        set north [expr {[$macro getOrient] eq "MX"}]

        set count 0
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [capture_register $iterm]
            if {$inst eq ""} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set pin_x [[$iterm getBBox] xCenter]

            # The two rows under the pin nearest the pin edge, outside the halo
            set near {}
            foreach row $rows {
                lassign $row y_min x_min x_max orient y_max
                if {$pin_x - $width / 2 < $x_min || $pin_x + $width / 2 > $x_max} {
                    continue
                }
                if {$north && $y_min >= [$box yMax] + $halo} {
                    lappend near [list [expr {$y_min - [$box yMax]}] $row]
                } elseif {!$north && $y_max <= [$box yMin] - $halo} {
                    lappend near [list [expr {[$box yMin] - $y_max}] $row]
                }
            }
            set near [lmap entry [lrange [lsort -integer -index 0 $near] 0 1] {lindex $entry 1}]
            if {[llength $near] != 2} {
                error "macro_capture: [$macro getName] has no two rows under [[$iterm getMTerm] getName]"
            }

            # The first row that has room, then the second
            set placed 0
            foreach row $near {
                lassign $row y_min x_min x_max orient
                set x [expr {$pin_x - $width / 2}]
                set x [expr {$x - ($x - $x_min) % $site_width}]
                if {[clear_at $y_min $x $width $site_width]} {
                    $inst setOrient $orient
                    $inst setLocation $x $y_min
                    $inst setPlacementStatus FIRM
                    lappend ::macro_taken [list $y_min $x $width]
                    lappend ::macro_capture $inst
                    incr count
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "macro_capture: no room under [$macro getName]/[[$iterm getMTerm] getName] for [$inst getName]"
            }
        }
        puts [format "Macro capture: %-36s %d registers at its pins" [$macro getName] $count]
    }
}

proc release_macro_capture {} {
    foreach inst $::macro_capture {
        $inst setPlacementStatus PLACED
    }
    puts "Macro capture: [llength $::macro_capture] registers released to legalisation"
}
