# ----------------------------------------------------------------------------
# eco.tcl
# Functional ECO of release 1.1 on the routed database
# ----------------------------------------------------------------------------

source flow/corners.tcl

set ::clock_tree_built 1
read_db $::env(START_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_DIR)/6_final_$corner.spef
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report $::env(REPORT_DIR)/6_eco

source $::env(ECO_PATCH_TCL)

# Every count of the stage, by kind
set counts [dict create]
proc count {kind {amount 1}} {
    dict incr ::counts $kind $amount
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

proc master {name} {
    set result [$::db findMaster $name]
    if {$result eq "NULL"} {
        error "eco: no cell $name"
    }
    return $result
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Nets whose wires or pins the stage changes
set touched [dict create]
proc touch {net} {
    if {$net ne "" && $net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
proc touch_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            touch [$iterm getNet]
        }
    }
}

# ============================================================================
# Start state
# ============================================================================

# Placement status and dont_touch of every start cell, given back at the end
set start_status [dict create]
set start_dont_touch [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isDoNotTouch]} {
        dict set start_dont_touch [$inst getName] 1
    }
}

# Register leaves of the sample clock with their extracted arrival at the
# slow corner. The SDC derates clock paths by 5%, so the late arrival over
# 1.05 is what the clock check reads.
set late_derate 1.05
set leaves [dict create]
foreach pin [all_registers -clock [get_clocks sample_clk] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaves $leaf] || $arrival > [dict get $leaves $leaf arrival]} {
        dict set leaves $leaf arrival $arrival
    }
    dict set leaves $leaf net [$net getName]
}

# Source of each leaf: the clock gate above it, or root
proc leaf_source {leaf} {
    set inst [$::block findInst $leaf]
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return root
        }
        set driver [driver_of [$input getNet]]
        if {$driver eq ""} {
            return root
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            return [$inst getName]
        }
    }
}
dict for {leaf data} $leaves {
    dict set leaves $leaf source [leaf_source $leaf]
}
puts "ECO clock: [dict size $leaves] register leaves of sample_clk read"

# Scan enable nets, for the new scan flops
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_enable_nets [[$sce getNet] getName] 1
    }
}

global_route -start_incremental

# ============================================================================
# Fill
# ============================================================================

set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
count fill_removed $fill
puts "ECO fill: $fill fill cells removed"

# ============================================================================
# Patch
# ============================================================================

puts "ECO patch: [llength $eco_added] new registers, [llength $eco_changed] changed endpoints, [llength $eco_removed] removed registers"
foreach name $eco_added {
    puts "ECO patch: new register      $name"
}
foreach name $eco_changed {
    puts "ECO patch: changed endpoint  $name"
}
foreach name $eco_removed {
    puts "ECO patch: removed register  $name"
}

# New cells; new registers are scan flops from the start.
set new_cells {}
set new_registers {}
foreach entry $eco_cells {
    lassign $entry name cell role
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name exists in the start database"
    }
    if {$role eq "register"} {
        set inst [odb::dbInst_create $block [master $::env(SCAN_FLOP)] $name]
        lappend new_registers $inst
        count new_registers
    } else {
        set inst [odb::dbInst_create $block [master $cell] $name]
        count new_logic
    }
    lappend new_cells $inst
}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists in the start database"
    }
    touch [odb::dbNet_create $block $name]
}

# Net of a reference; ties are made later beside their load.
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            return [$::block findNet $name]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            return [$bterm getNet]
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_net_[$iterm getId]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco: reference $reference"
}

# Connections. A pin of a start cell loses its net first, and that net is
# swept for dead gates below.
set lost_loads {}
set taps {}
set ties {}
set clocks {}
foreach entry $eco_connections {
    lassign $entry name pin reference
    set inst  [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend lost_loads $old
        touch $old
    }
    switch [lindex $reference 0] {
        tie {
            lappend ties [list $iterm [lindex $reference 1]]
        }
        clock {
            lappend clocks [list $inst [lindex $reference 1]]
        }
        default {
            set net [reference_net $reference]
            $iterm connect $net
            touch $net
            if {[lindex $reference 0] ne "net"} {
                lappend taps $iterm
            }
        }
    }
}

# ============================================================================
# Removed registers
# ============================================================================

# The chain is closed round each removed register before it goes.
set removed_cells {}
proc scan_next {net} {
    set links {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend links $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend links $bterm
        }
    }
    return $links
}

foreach name $eco_removed {
    set inst [find_inst $name]
    set previous [[$inst findITerm SCD] getNet]
    set q [[$inst findITerm Q] getNet]
    foreach link [scan_next $q] {
        $link disconnect
        $link connect $previous
    }
    touch $previous
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$iterm isOutputSignal] && [load_count $net]} {
                error "eco: removed register $name still drives [$net getName]"
            }
            lappend lost_loads $net
            touch $net
        }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
    count removed_registers
}

# ============================================================================
# Dead gates
# ============================================================================

# A gate whose outputs drive nothing but antenna diodes goes, with the
# diodes, and its inputs are looked at again. Registers, clock cells, macros
# and dont_touch cells stay.
proc is_diode {iterm} {
    return [string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]
}

set pending [lsort -unique [lmap net $lost_loads {$net getName}]]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set live 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_diode $iterm]} {
                set live 1
            }
        }
        set inst [$driver getInst]
        set cell [$inst getMaster]
        if {$live || [$cell isBlock] || [$cell findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[is_diode $iterm]} {
                lappend removed_cells [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
                count dead_diodes
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend next [[$iterm getNet] getName]
                touch [$iterm getNet]
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict unset touched $name
        count dead_gates
    }
    set pending [lsort -unique $next]
}
puts "ECO patch: [dict get [dict merge {dead_gates 0} $counts] dead_gates] dead gates removed"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Every start cell is locked while the new cells are legalized.
proc lock_start_cells {} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

# Places that pull a new cell: the driver of a start net, and every placed
# pin of a new net but the cell's own
set new_net_names [dict create]
foreach name $eco_nets {
    dict set new_net_names $name 1
}
proc pulls {net inst placed} {
    if {![dict exists $::new_net_names [$net getName]]} {
        return [list [net_origin $net]]
    }
    set points {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [dict exists $placed [$other getName]]} {
            lappend points [$other getLocation]
        }
    }
    return $points
}
proc net_origin {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [[$driver getInst] getLocation]
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Each new cell starts at the mean of what pulls it, a few rounds so that
# chains of new cells settle between their ends.
set placed [dict create]
foreach name [dict keys $start_status] {
    dict set placed $name 1
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set points 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach point [pulls $net $inst $placed] {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr points
            }
        }
        if {$points} {
            $inst setLocation [expr {$sum_x / $points}] [expr {$sum_y / $points}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Clock: a new register joins the nearest leaf of its clock that has room
# under the fanout limit and arrives early enough that the added load keeps
# the leaf and its sinks inside the insertion window. Most leaves are full,
# so the register then moves to within ECO_CLOCK_REACH of its leaf, where
# a short clock wire matters more than the data wires.
set fanout_limit 8
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set clock_table {}
set clocked [dict create]
set leaf_added [dict create]
foreach entry $clocks {
    lassign $entry inst source
    set here [$inst getLocation]
    set best ""
    set best_distance 1e18
    dict for {leaf data} $leaves {
        if {[dict get $data source] ne $source || [dict get $data arrival] > $::env(ECO_CLOCK_LEAF_LATEST)} {
            continue
        }
        set net [$block findNet [dict get $data net]]
        if {[load_count $net] >= $fanout_limit
            || ([dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $::env(ECO_CLOCK_LEAF_SINKS))} {
            continue
        }
        set gap [distance $here [[$block findInst $leaf] getLocation]]
        if {$gap < $best_distance} {
            set best $leaf
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $source with room for [$inst getName]"
    }
    set net [$block findNet [dict get $leaves $best net]]
    [$inst findITerm CLK] connect $net
    touch $net
    lassign [[$block findInst $best] getLocation] leaf_x leaf_y
    lassign $here x y
    if {$best_distance > $reach} {
        set scale [expr {$reach / $best_distance}]
        $inst setLocation [expr {round($leaf_x + ($x - $leaf_x) * $scale)}] [expr {round($leaf_y + ($y - $leaf_y) * $scale)}]
    }
    dict set clocked [$inst getName] 1
    dict incr leaf_added $best
    lappend clock_table [list $inst $best [dict get $leaves $best arrival]]
    puts [format "ECO clock: %-48s leaf %-32s %7s um from its logic, leaf at %.3f ns" \
        [$inst getName] $best [um $best_distance] [dict get $leaves $best arrival]]
}

# The other new cells settle again between the moved registers.
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $clocked [$inst getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set points 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach point [pulls $net $inst $placed] {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr points
            }
        }
        $inst setLocation [expr {$sum_x / $points}] [expr {$sum_y / $points}]
    }
}

lock_start_cells
detailed_placement
lock_start_cells

# Each input taken from a start net moves to the net of that signal's
# buffer tree that has a pin nearest to it. A full net costs ECO_TAP_FULL
# (um) more, because the repair below must then split it.
proc nearest_pin {net here} {
    set best 1e18
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance $here [[$iterm getInst] getLocation]])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set best [expr {min($best, [distance $here [list [$box xCenter] [$box yCenter]]])}]
    }
    return $best
}
proc buffer_tree {net} {
    set nets [list $net]
    set index 0
    while {$index < [llength $nets]} {
        set current [lindex $nets $index]
        incr index
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                        && [[$output getNet] getSigType] ne "CLOCK"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

set full_cost [expr {$::env(ECO_TAP_FULL) * $dbu}]
set retapped 0
foreach iterm $taps {
    set current [$iterm getNet]
    $iterm disconnect
    set here [[$iterm getInst] getLocation]
    set best $current
    set best_cost 1e18
    foreach net [buffer_tree $current] {
        set cost [nearest_pin $net $here]
        if {[load_count $net] >= $fanout_limit} {
            set cost [expr {$cost + $full_cost}]
        }
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    $iterm connect $best
    touch $best
    if {$best ne $current} {
        incr retapped
    }
}
puts "ECO patch: $retapped inputs moved to a nearer net of their buffer tree"

# ============================================================================
# Scan
# ============================================================================

# Clock port behind a net, through buffers and clock gates
set clock_port_of_net [dict create]
proc clock_port {net} {
    set seen {}
    set port ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::clock_port_of_net $name]} {
            set port [dict get $::clock_port_of_net $name]
            break
        }
        lappend seen $name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$port ne "" || $driver eq ""} {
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
        dict set ::clock_port_of_net $name $port
    }
    return $port
}

# Scan inputs and scan outputs that a net reaches through buffers and
# inverters, which repair puts on long links
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                set output [driver_of_inst $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Flops of each chain from scan_in to scan_out, in shift order
proc walk_chains {} {
    set chains {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        set seen [dict create]
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                error "eco: chain $chain forks or stops after [llength $members] flops"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    error "eco: chain $chain ends at [$object getName]"
                }
                break
            }
            if {[dict exists $seen [$object getName]]} {
                error "eco: chain $chain meets [$object getName] a second time"
            }
            dict set seen [$object getName] 1
            lappend members [$object getName]
            set net [[$object findITerm Q] getNet]
        }
        lappend chains $members
    }
    return $chains
}

# The start chains must be those of release 1.0's chain report, less the
# removed registers.
set start_report $::env(START_DIR)/reports/scan_chains.txt
set reported [dict create]
set channel [open $start_report]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line - chain name] || $chain >= $::env(SCAN_CHAINS)} {
        error "eco: $start_report holds a line that is not a chain entry: $line"
    }
    if {$name ni $eco_removed} {
        dict lappend reported $chain $name
    }
}
close $channel
set chains [walk_chains]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {![dict exists $reported $chain] || [lindex $chains $chain] ne [dict get $reported $chain]} {
        error "eco: chain $chain of the start database differs from $start_report"
    }
}
set start_lengths [lmap members $chains {llength $members}]

# Clock domain of each chain
set chain_domain {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set ports [lsort -unique [lmap name [lindex $chains $chain] {
        clock_port [[[$block findInst $name] findITerm CLK] getNet]
    }]]
    if {[llength $ports] != 1} {
        error "eco: chain $chain is clocked by [join $ports { and }]"
    }
    lappend chain_domain [lindex $ports 0]
}

# The floorplan check holds the chains of a clock to 1 % of their mean, so
# each chain takes new flops only up to that limit of the final mean.
set balance_tolerance 0.01
set new_domain [dict create]
set domain_total [dict create]
foreach inst $new_registers {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict set new_domain [$inst getName] $domain
    dict incr domain_total $domain
}
foreach domain $chain_domain length $start_lengths {
    dict incr domain_total $domain $length
}
set chain_limit {}
foreach domain $chain_domain {
    set mean [expr {double([dict get $domain_total $domain]) / [llength [lsearch -all -exact $chain_domain $domain]]}]
    lappend chain_limit [expr {int(floor((1.0 + $balance_tolerance) * $mean))}]
}

# Links that a new flop can take: a start flop whose output drives the
# next scan input or the scan output directly. A synchronizer's first stage
# keeps its release 1.0 link, so the crossing check meets the same structure.
set links {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set points {}
    foreach name [lindex $chains $chain] {
        set flop [$block findInst $name]
        if {[string match *first_stage* $name] || [llength [scan_next [[$flop findITerm Q] getNet]]] != 1} {
            continue
        }
        lassign [$flop getLocation] x y
        lappend points [list $x $y $flop]
    }
    lappend links $points
}

# Nearest link of each chain of its clock for every new flop. The closest
# pairs are taken first, and a chain at its limit takes no more, so a flop
# then goes to the nearest chain that has room.
set candidates {}
foreach inst $new_registers {
    lassign [$inst getLocation] here_x here_y
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        if {[lindex $chain_domain $chain] ne [dict get $new_domain [$inst getName]]} {
            continue
        }
        set best ""
        set best_distance 1e18
        foreach point [lindex $links $chain] {
            lassign $point x y flop
            set gap [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$gap < $best_distance} {
                set best $flop
                set best_distance $gap
            }
        }
        if {$best ne ""} {
            lappend candidates [list $best_distance $inst $chain $best]
        }
    }
}

set lengths $start_lengths
set stitched [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate gap inst chain flop
    if {[dict exists $stitched [$inst getName]] || [lindex $lengths $chain] >= [lindex $chain_limit $chain]} {
        continue
    }

    # The new flop takes the link flop's output and drives the link's old load.
    set link_net [[$flop findITerm Q] getNet]
    set link [lindex [scan_next $link_net] 0]
    $link disconnect
    [$inst findITerm SCD] connect $link_net
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "[$inst getName].scan_q"]
        [$inst findITerm Q] connect $q
    }
    $link connect $q
    touch $link_net
    touch $q
    set members [lindex $chains $chain]
    set position [lsearch -exact $members [$flop getName]]
    lset chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    dict set stitched [$inst getName] 1

    # Scan enable from the nearest enable net with room
    set here [$inst getLocation]
    set enable ""
    set enable_distance 1e18
    dict for {name -} $scan_enable_nets {
        set net [$block findNet $name]
        if {[load_count $net] >= $fanout_limit} {
            continue
        }
        set enable_gap [distance $here [net_origin $net]]
        if {$enable_gap < $enable_distance} {
            set enable $net
            set enable_distance $enable_gap
        }
    }
    if {$enable eq ""} {
        error "eco: no scan enable net with room for [$inst getName]"
    }
    [$inst findITerm SCE] connect $enable
    touch $enable
    puts [format "ECO scan: %-48s chain %2d after %s, %s um, enable %s" \
        [$inst getName] $chain [$flop getName] [um $gap] [$enable getName]]
}
foreach inst $new_registers {
    if {![dict exists $stitched [$inst getName]]} {
        error "eco: no chain of [dict get $new_domain [$inst getName]] has room for [$inst getName]"
    }
}

# Chain lengths against the balance of the final mean
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set domain  [lindex $chain_domain $chain]
    set members [lsearch -all -exact $chain_domain $domain]
    set mean    [expr {double([dict get $domain_total $domain]) / [llength $members]}]
    set length  [lindex $lengths $chain]
    puts [format "ECO scan: chain %2d on %-10s %5d to %5d flops, limit %d, mean %.1f" \
        $chain $domain [lindex $start_lengths $chain] $length [lindex $chain_limit $chain] $mean]
    if {$length < (1.0 - $balance_tolerance) * $mean} {
        error "eco: chain $chain holds $length flops, under the balance of the mean $mean"
    }
}

# ============================================================================
# Ties of the new logic
# ============================================================================

proc add_tie {name value iterms} {
    set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin  [expr {$value ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $::block [master $cell] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    [$tie findITerm $pin] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    touch $net
    return $tie
}
set tie_index 0
foreach entry $ties {
    lassign $entry iterm value
    add_tie "eco_tie_[incr tie_index]" $value [list $iterm]
    count new_logic_ties
}

# ============================================================================
# Spare cells
# ============================================================================

# Groups along the strip in each half of the core height. A target inside a
# macro moves to the macro's edge that faces the core middle.
set core     [$block getCoreArea]
set pitch    [expr {round($::env(ECO_SPARE_PITCH) * $dbu)}]
set halo     [expr {round(($::env(MACRO_HALO) + 10.0) * $dbu)}]
set middle   [expr {([$core yMin] + [$core yMax]) / 2}]
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set spare_inputs {}
set spare_table {}
set group 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    foreach half {south north} {
        set y [expr {$half eq "south" ? ([$core yMin] + $middle) / 2 : ($middle + [$core yMax]) / 2}]
        foreach box $macros {
            if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
                && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                set y [expr {$half eq "south" ? [$box yMax] + $halo : [$box yMin] - $halo}]
            }
        }
        set kinds {}
        set offset 0
        foreach {cell number} $::env(ECO_SPARE_CELLS) {
            for {set index 0} {$index < $number} {incr index} {
                set name [format "spare_%02d_%s_%d" $group [regsub {^sg13g2_} $cell {}] $index]
                set inst [odb::dbInst_create $block [master $cell] $name]
                $inst setLocation [expr {$x + ($offset % 4) * 8 * $dbu}] [expr {$y + ($offset / 4 - 2) * 3780}]
                $inst setPlacementStatus PLACED
                incr offset
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend spare_inputs $group $iterm
                    }
                }
                dict incr kinds $cell
                count spares
            }
        }
        lappend spare_table [list $group $half [um $x] [um $y] $kinds]
        incr group
    }
}

# Inputs and clock pins tied low, at most the fanout limit on each tie
set ties_by_group [dict create]
foreach {group iterm} $spare_inputs {
    dict lappend ties_by_group $group $iterm
}
dict for {group iterms} $ties_by_group {
    for {set first 0} {$first < [llength $iterms]} {incr first $fanout_limit} {
        set tie [add_tie [format "spare_%02d_tie_%d" $group [expr {$first / $fanout_limit}]] 0 \
            [lrange $iterms $first [expr {$first + $fanout_limit - 1}]]]
        $tie setDoNotTouch 1
        count spare_ties
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

lock_start_cells
detailed_placement
lock_start_cells

# Spare groups where they were legalized
set channel [open ${report}_spares.txt w]
puts $channel [format "%-6s %-6s %9s %9s  %s" group half x_um y_um cells]
foreach entry $spare_table {
    lassign $entry group half x y kinds
    set first [$block findInst [format "spare_%02d_%s_0" $group [regsub {^sg13g2_} [lindex $::env(ECO_SPARE_CELLS) 0] {}]]]
    lassign [$first getLocation] x y
    set cells {}
    dict for {cell number} $kinds {
        lappend cells "$cell=$number"
    }
    puts $channel [format "%-6d %-6s %9s %9s  %s" $group $half [um $x] [um $y] [join $cells " "]]
}
close $channel
puts "ECO spares: [llength $spare_table] groups, [dict get $counts spares] cells, [dict get $counts spare_ties] ties"

# ============================================================================
# Repair of the new nets
# ============================================================================

# Only the new and touched nets may be buffered, and only new cells
# resized, so every other net and every start cell is dont_touch here.
proc instance_names {} {
    set names [dict create]
    foreach inst [$::block getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}
proc added_since {before} {
    set added {}
    foreach inst [$::block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# The start extraction holds for the nets that the ECO left alone. The
# touched nets keep their estimates, because the extraction misses the
# wires to their new pins.
proc read_start_parasitics {} {
    set file $::env(BUILD_DIR)/6_eco_touched.txt
    set channel [open $file w]
    dict for {name -} $::touched {
        puts $channel [string map {\\ {}} $name]
    }
    close $channel
    foreach corner {slow fast} {
        set spef $::env(BUILD_DIR)/6_eco_start_$corner.spef
        puts [exec python3 flow/eco_spef.py $::env(START_DIR)/6_final_$corner.spef $file $spef]
        read_spef -corner $corner $spef
    }
}

estimate_parasitics -placement
read_start_parasitics
set before [instance_names]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
set repeaters [added_since $before]
foreach inst $repeaters {
    touch_cell $inst
}
count repeaters [llength $repeaters]
report_corner_slacks ${report}_slack_repaired.txt

lock_start_cells
detailed_placement
lock_start_cells
global_route -end_incremental

foreach net $held_nets {
    $net setDoNotTouch 0
}

# ============================================================================
# Antennas
# ============================================================================

global_route -start_incremental
set before [instance_names]
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
set diodes [added_since $before]
foreach inst $diodes {
    touch_cell $inst
}
count antenna_diodes [llength $diodes]
lock_start_cells
detailed_placement
lock_start_cells
global_route -end_incremental
check_antennas -report_file ${report}_antenna_global.txt

# ============================================================================
# Hold
# ============================================================================

# The start nets keep their extracted wires and the new nets take the
# global routes' estimates. Hold cells may go on any net, but no start cell
# is resized.
estimate_parasitics -global_routing
read_start_parasitics
report_corner_slacks ${report}_slack_placed.txt

# The repair pads every endpoint that meets hold narrowly, which would put
# hold cells on start paths that the ECO leaves alone, so it runs only
# where an endpoint is under the margin.
set worst_hold [expr {min([lindex [corner_slack slow min] 0], [lindex [corner_slack fast min] 0])}]
if {$worst_hold < $::env(ECO_HOLD_MARGIN)} {
    global_route -start_incremental
    set before [instance_names]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set holds [added_since $before]
    foreach inst $holds {
        touch_cell $inst
    }
    count hold_cells [llength $holds]
    lock_start_cells
    detailed_placement
    lock_start_cells
    global_route -end_incremental
} else {
    puts [format "ECO hold: worst hold slack %.3f ns meets the margin of %.3f ns, no repair" $worst_hold $::env(ECO_HOLD_MARGIN)]
}
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

# Every touched net is wired again from its global route.
set rewired 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "ECO route: [dict size $touched] touched nets, $rewired wires removed"

detailed_route \
    -output_drc      ${report}_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1

set channel [open ${report}_drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all {violation type} $text]
if {!$violations && [string trim $text] ne ""} {
    error "eco: ${report}_drc.rpt holds no violation that can be read"
}
puts "ECO route: $violations violations"
if {$violations} {
    unlock_start_cells
    save_checkpoint 6_eco_violations
    error "eco: $violations violations left after routing"
}

# ============================================================================
# Fill and reports
# ============================================================================

# Start cells get their own placement status and dont_touch back.
unlock_start_cells
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch [dict exists $start_dont_touch [$inst getName]]
    }
}

set before [instance_names]
filler_placement $::env(FILL_CELLS)
count fill_added [llength [added_since $before]]
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report_final $::env(REPORT_DIR)/6_final
report_corner_slacks ${report_final}_slack.txt
report_design_area
report_cell_usage > ${report_final}_area.txt
report_checks -path_delay max -group_path_count 3 -format end   > ${report_final}_timing.txt
report_checks -path_delay min -group_path_count 3 -format end  >> ${report_final}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${report_final}_timing.txt
check_antennas -report_file ${report_final}_antenna.txt

# New sinks against their leaves, on the routed wires
set channel [open ${report}_clock.txt w]
puts $channel [format "%-48s %-32s %9s %8s %8s" sink leaf distance leaf_ns sink_ns]
foreach entry $clock_table {
    lassign $entry inst leaf leaf_arrival
    set gap [distance [$inst getLocation] [[$block findInst $leaf] getLocation]]
    set pin [get_pins "[$inst getName]/CLK"]
    set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    set text [format "%-48s %-32s %6s um %8.3f %8.3f" [$inst getName] $leaf [um $gap] $leaf_arrival $arrival]
    puts $channel $text
    puts "ECO clock: routed $text"

    # Every sink of the leaf, which the added load makes later
    set arrivals {}
    foreach iterm [[[[$block findInst $leaf] findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set sink [get_pins "[[$iterm getInst] getName]/CLK"]
            lappend arrivals [expr {[get_property $sink arrival_max_rise] / $late_derate}]
        }
    }
    set text [format "leaf %-32s %d sinks at %.3f to %.3f ns" $leaf [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $channel $text
    puts "ECO clock: routed $text"
}
close $channel

# ============================================================================
# Scan chain report
# ============================================================================

# The routed chains must be those stitched above, and the report then
# lists them as the stitching of release 1.0 does.
set routed_chains [walk_chains]
set channel [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {[lindex $routed_chains $chain] ne [lindex $chains $chain]} {
        close $channel
        error "eco: chain $chain of the routed database differs from its stitching"
    }
    foreach name [lindex $chains $chain] {
        puts $channel "$chain $name"
    }
}
close $channel
puts "ECO scan: chain report of [llength [concat {*}$chains]] flops written"

# ============================================================================
# Counts
# ============================================================================

set added 0
set channel [open ${report}_counts.txt w]
foreach kind {new_logic new_registers new_logic_ties spares spare_ties repeaters hold_cells antenna_diodes
              dead_gates dead_diodes removed_registers fill_removed fill_added} {
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$kind in {new_logic new_registers new_logic_ties spares spare_ties repeaters hold_cells antenna_diodes}} {
        incr added $number
    }
    puts $channel [format "%-18s %7d" $kind $number]
    puts [format "ECO count: %-18s %7d" $kind $number]
}
puts $channel [format "%-18s %7d" cells_added $added]
close $channel

# Start cells that the ECO removed, one a line
set channel [open ${report}_removed.txt w]
foreach name $removed_cells {
    puts $channel $name
}
close $channel
puts "ECO count: $added cells added besides fill"

save_checkpoint 6_final
write_verilog $::env(BUILD_DIR)/6_final.v
