# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches the scan chains by placement
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set chains  $::env(SCAN_CHAINS)
set column  [expr {round($::env(SCAN_COLUMN) * $dbu)}]

# ============================================================================
# Clock domains
# ============================================================================

# Follows a clock net back through buffers, inverters and clock gates to its
# port. Nets already seen are remembered, as most flops share a few nets.
proc clock_source {net} {
    global clock_of_net
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_of_net($name)]} {
            set source $clock_of_net($name)
            break
        }
        lappend seen $name
        set source ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [$bterm getName]
            }
        }
        if {$source ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach name $seen {
        set clock_of_net($name) $source
    }
    return $source
}

# Timing-driven placement may have sized some scan flops up, so they are
# found by their SCD pin and not by name.
# Spare flops are left out by name, as in the floorplan and scan check: their
# clock and inputs are tied, since they are kept for a later metal-only fix.
set flops [dict create sample_clk {} config_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    # Columns are walked in a snake, up one and down the next.
    set band [expr {$x / $column}]
    set key  [expr {$band % 2 ? -$y : $y}]
    dict lappend flops $clock [list $band $key $inst]
}

# ============================================================================
# Chains
# ============================================================================

# Chains 0 to 14 share the sample_clk flops evenly, chain 15 takes the
# config_clk flops, so no chain crosses a clock.
proc snake {entries} {
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}
set sample_order [snake [dict get $flops sample_clk]]
set config_order [snake [dict get $flops config_clk]]

set sample_chains [expr {$chains - 1}]
set total [llength $sample_order]
set chain_list {}
for {set chain 0} {$chain < $sample_chains} {incr chain} {
    set first [expr {$chain * $total / $sample_chains}]
    set last  [expr {($chain + 1) * $total / $sample_chains - 1}]
    lappend chain_list [lrange $sample_order $first $last]
}
lappend chain_list $config_order

# A chain must not end on the first stage of a synchronizer, where the
# crossing check would see the scan output sample an asynchronous input.
proc move_synchronizer_off_end {members} {
    set end [expr {[llength $members] - 1}]
    set index $end
    while {$index >= 0 && [string match "*first_stage*" [[lindex $members $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$index != $end} {
        set members [linsert [lreplace $members $index $index] end [lindex $members $index]]
    }
    return $members
}

# Connects ITERM to NET, making a named net where there is none.
proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Removes the constant drivers that the scan outputs leave behind.
proc remove_orphans {net} {
    global block
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] == 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_orphans $input
    }
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set chain 0
foreach members $chain_list {
    set members [move_synchronizer_off_end $members]
    if {![llength $members]} {
        error "scan_stitch: chain $chain is empty"
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "[$inst getName].scan_q"]
        puts $report "$chain [$inst getName]"
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        remove_orphans $old
    }

    puts [format "Scan chain %2d: %6d flops" $chain [llength $members]]
    incr chain
}
close $report

# ============================================================================
# Check
# ============================================================================

set open 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"
        && ([[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL")} {
        incr open
    }
}
if {$open} {
    error "scan_stitch: $open scan flops have SCD or SCE open"
}
