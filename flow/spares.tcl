# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups, fixed before global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no cell $name"
    }
    return $found
}

# ============================================================================
# Group places
# ============================================================================

# One group every SPARE_PITCH along the strip in each half of the core
# height, as in release 1.1. A target inside a macro's halo moves to the
# macro's edge that faces the core middle.
set core   [$block getCoreArea]
set pitch  [expr {round($::env(SPARE_PITCH) * $dbu)}]
set halo   [expr {round(($::env(MACRO_HALO) + 10.0) * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend rows [list $row_y $row_x [[$row getBBox] xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 -unique $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {y} {
    set best ""
    foreach row $::rows {
        if {$best eq "" || abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} {
            set best $row
        }
    }
    return $best
}

# ============================================================================
# Cells
# ============================================================================

# Each group lies on three rows around its target, cells side by side with
# one free site between them, the tie cells last.
set fanout_limit 8
set group_rows   3
set spare_count  0
set tie_count    0
set table        {}
set group        0

proc place_cell {inst slot} {
    global group_rows site_width row_of_slot next_x
    set row [lindex $row_of_slot [expr {$slot % $group_rows}]]
    lassign $row y row_x row_end orient
    set key [expr {$slot % $group_rows}]
    set x [dict get $next_x $key]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $row_end} {
        error "spares: [$inst getName] does not fit on its row"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict set next_x $key [expr {$x + (($width + $site_width - 1) / $site_width + 1) * $site_width}]
}

for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    foreach half {south north} {
        set y [expr {$half eq "south" ? ([$core yMin] + $middle) / 2 : ($middle + [$core yMax]) / 2}]
        foreach box $macros {
            if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
                && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                set y [expr {$half eq "south" ? [$box yMax] + $halo : [$box yMin] - $halo}]
            }
        }

        # Three rows from the target's, snapped to the site grid
        set centre [row_at $y]
        set index  [lsearch -exact -index 0 $rows [lindex $centre 0]]
        if {$index < 1 || $index + 1 >= [llength $rows]} {
            error "spares: group $group has no rows around it"
        }
        set row_of_slot [lrange $rows [expr {$index - 1}] [expr {$index + 1}]]
        set start [expr {$x - ($x - [lindex $centre 1]) % $site_width}]
        set next_x [dict create 0 $start 1 $start 2 $start]

        set inputs {}
        set kinds {}
        set slot 0
        foreach {cell number} $::env(SPARE_CELLS) {
            for {set copy 0} {$copy < $number} {incr copy} {
                set name [format "spare_%02d_%s_%d" $group [regsub {^sg13g2_} $cell {}] $copy]
                set inst [odb::dbInst_create $block [master $cell] $name]
                place_cell $inst $slot
                incr slot
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
                dict incr kinds $cell
                incr spare_count
            }
        }

        # Inputs and clock pins tied low, at most the fanout limit on a tie
        for {set first 0} {$first < [llength $inputs]} {incr first $fanout_limit} {
            set name [format "spare_%02d_tie_%d" $group [expr {$first / $fanout_limit}]]
            set tie [odb::dbInst_create $block [master sg13g2_tielo] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $fanout_limit - 1}]] {
                $iterm connect $net
            }
            place_cell $tie $slot
            incr slot
            $net setDoNotTouch 1
            dict incr kinds sg13g2_tielo
            incr tie_count
        }

        lappend table [list $group $half [expr {$start / double($dbu)}] [expr {[lindex $centre 0] / double($dbu)}] $kinds]
        incr group
    }
}

# Gates and ties are kept from here on. The flops get dont_touch only after
# the clock tree, because a dont_touch flop stops the tree builder.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
global_connect

# ============================================================================
# Report
# ============================================================================

set channel [open $::env(REPORT_DIR)/3_spares.txt w]
puts $channel [format "%-6s %-6s %9s %9s  %s" group half x_um y_um cells]
foreach entry $table {
    lassign $entry group half x y kinds
    set cells [lmap {cell number} $kinds {string cat "$cell=$number"}]
    puts $channel [format "%-6d %-6s %9.1f %9.1f  %s" $group $half $x $y [join $cells " "]]
}
close $channel
puts "Spares: [llength $table] groups, $spare_count cells, $tie_count ties"
