# ----------------------------------------------------------------------------
# reset_tree.tcl
# Planned buffer trees of the asynchronous resets
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set fanout $::env(RESET_FANOUT)

# ============================================================================
# Cells and nets
# ============================================================================

proc lib_cell {master} {
    global lib_cells
    set name [$master getName]
    if {![info exists lib_cells($name)]} {
        set lib_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
    }
    return $lib_cells($name)
}

# Output function of a cell's only output, or "" for a block or a cell
# with no Liberty view
proc output_function {inst} {
    set cell [lib_cell [$inst getMaster]]
    if {$cell eq ""} {
        return ""
    }
    set outputs [get_lib_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        return ""
    }
    return [[lindex $outputs 0] function]
}

proc signal_inputs {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follows a net back through buffers and inverters to the net that a port
# or another cell drives. Returns the kind of source (port, constant, cell
# or open), its name, that net, the cells passed and the inversions.
proc trace_back {net} {
    global traced
    if {[info exists traced($net)]} {
        return $traced($net)
    }
    set start $net
    set passed {}
    set inversions 0
    while 1 {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set found [list port $port $net $passed $inversions]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            set found [list open [$net getName] $net $passed $inversions]
            break
        }
        set inst [$driver getInst]
        set cell [lib_cell [$inst getMaster]]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend passed $inst
            incr inversions [get_property $cell is_inverter]
            set net [[lindex [signal_inputs $inst] 0] getNet]
            continue
        }
        set kind [expr {[output_function $inst] in {0 1} ? "constant" : "cell"}]
        set found [list $kind [$inst getName] $net $passed $inversions]
        break
    }
    set traced($start) $found
    return $found
}

# ============================================================================
# Reset pins and their roots
# ============================================================================

# A pin is an asynchronous reset or set when Liberty names it in the clear
# or preset of the register's flip-flop group.
set groups {}
set constant_pins 0
set open_pins 0
foreach pin [all_registers -async_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} {
        incr open_pins
        continue
    }
    lassign [trace_back [$iterm getNet]] kind source root passed inversions
    switch $kind {
        constant {
            incr constant_pins
            continue
        }
        open {
            error "reset_tree: [get_full_name $pin] has no driver behind [$root getName]"
        }
    }
    if {$inversions % 2} {
        error "reset_tree: [get_full_name $pin] is reached from $source through an odd number of inverters"
    }
    dict lappend groups $root [list $iterm $passed]
}

# A reset root is a two-way multiplexer whose select comes from test_mode.
# The select is the input that its function reads both plain and inverted.
# Returns the ports behind its data inputs.
proc test_mode_mux {inst} {
    set plain {}
    set inverted {}
    foreach token [regexp -all -inline {!?[A-Za-z_]\w*} [output_function $inst]] {
        if {[string index $token 0] eq "!"} {
            lappend inverted [string range $token 1 end]
        } else {
            lappend plain $token
        }
    }
    set names [lsort -unique [concat $plain $inverted]]
    set select [lmap name [lsort -unique $inverted] {expr {$name in $plain ? $name : [continue]}}]
    if {[llength $names] != 3 || [llength $select] != 1} {
        return {}
    }
    lassign [trace_back [[$inst findITerm [lindex $select 0]] getNet]] kind source
    if {$kind ne "port" || $source ne "test_mode"} {
        return {}
    }
    set bypass {}
    foreach name $names {
        if {$name ne [lindex $select 0]} {
            lassign [trace_back [[$inst findITerm $name] getNet]] kind source
            if {$kind eq "port"} {
                lappend bypass $source
            }
        }
    }
    return $bypass
}

set resets {}
set bypass_ports {}
dict for {root members} $groups {
    set driver [net_driver $root]
    if {$driver eq ""} {
        continue
    }
    set ports [test_mode_mux [$driver getInst]]
    if {[llength $ports] != 1} {
        error "reset_tree: [$root getName] drives [llength $members] reset pins but is no test_mode multiplexer with one port behind it"
    }
    dict set resets [lindex $ports 0] $root
    lappend bypass_ports [lindex $ports 0]
}

# The reset synchronizers are cleared straight from their port, which also
# feeds the multiplexer's test-mode input. Those few pins keep their net.
set port_groups {}
dict for {root members} $groups {
    if {[net_driver $root] ne ""} {
        continue
    }
    set port [[lindex [$root getBTerms] 0] getName]
    if {$port ni $bypass_ports} {
        error "reset_tree: port $port drives [llength $members] reset pins and feeds no reset multiplexer"
    }
    dict set port_groups $port [llength $members]
}

if {[dict size $resets] != $::env(RESET_COUNT)} {
    error "reset_tree: found [dict size $resets] resets ([dict keys $resets]), not $::env(RESET_COUNT)"
}
puts "Reset pins: [llength [all_registers -async_pins]], $constant_pins tied off, $open_pins unconnected"

# ============================================================================
# Old buffers
# ============================================================================

# Every reset pin moves to its root, and the buffers and inverters that
# synthesis or an earlier repair put between them are removed. One that
# drives anything but the tree would change that logic, so it stops here.
set sinks_of {}
dict for {label root} $resets {
    set removed {}
    foreach member [dict get $groups $root] {
        lassign $member iterm passed
        dict lappend sinks_of $label $iterm
        foreach inst $passed {
            dict set removed $inst 1
        }
    }
    set is_sink {}
    foreach iterm [dict get $sinks_of $label] {
        dict set is_sink $iterm 1
    }
    foreach inst [dict keys $removed] {
        foreach iterm [[[output_of $inst] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {![dict exists $removed [$iterm getInst]] && ![dict exists $is_sink $iterm]} {
                error "reset_tree: [$inst getName] on $label also drives [[$iterm getInst] getName]"
            }
        }
    }
    foreach iterm [dict get $sinks_of $label] {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach inst [dict keys $removed] {
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts [format "Reset %-14s %5d pins on %s, %d buffers and inverters removed" \
        $label [llength [dict get $sinks_of $label]] [$root getName] [dict size $removed]]
}

# ============================================================================
# Trees
# ============================================================================

# Splits POINTS ({x y item}) into COUNT groups of at most the fanout each, by
# cutting the longer side of their box in proportion to the group count.
proc partition {points count} {
    global fanout
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set first_count [expr {$count / 2}]
    set second_count [expr {$count - $first_count}]
    set total [llength $points]
    set split [expr {round(double($total) * $first_count / $count)}]
    set split [expr {max($total - $second_count * $fanout, min($first_count * $fanout, $split))}]
    return [concat [partition [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
                   [partition [lrange $sorted $split end] $second_count]]
}

# Keeps a new buffer off the SRAMs and their halos, on the nearest side,
# and inside the core.
set core [$block getCoreArea]
set keep_outs {}
set halo [expr {$::env(MACRO_HALO) + 2.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
                                [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
}
proc legal_spot {x y} {
    global keep_outs core dbu
    foreach box $keep_outs {
        lassign $box west south east north
        if {$x > $west && $x < $east && $y > $south && $y < $north} {
            set moves [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
                            [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]]
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
    }
    set x [expr {min(max($x, double([$core xMin]) / $dbu + 2.0), double([$core xMax]) / $dbu - 2.0)}]
    set y [expr {min(max($y, double([$core yMin]) / $dbu + 2.0), double([$core yMax]) / $dbu - 2.0)}]
    return [list $x $y]
}

proc pin_point {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] $iterm]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    return [list $x $y]
}

# Farthest member from the centre of a cluster, in um of Manhattan distance
proc reach {points} {
    lassign [centre $points] x y
    return [tcl::mathfunc::max {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
}

# A cluster that reaches farther than RESET_MAX_REACH is halved until it
# does not, because the estimated wire alone then passes the slew bound.
# Where that would leave every node on a buffer of its own, the level
# keeps the full clusters, so that each level still merges.
proc within_reach {points} {
    if {[llength $points] == 1 || [reach $points] <= $::env(RESET_MAX_REACH)} {
        return [list $points]
    }
    set halves {}
    foreach half [partition $points 2] {
        lappend halves {*}[within_reach $half]
    }
    return $halves
}

proc clusters_of {points} {
    global fanout
    set clusters [partition $points [expr {([llength $points] + $fanout - 1) / $fanout}]]
    set near {}
    foreach cluster $clusters {
        lappend near {*}[within_reach $cluster]
    }
    return [expr {[llength $near] < [llength $points] ? $near : $clusters}]
}

# The tree is planned from the pins up, one level of clusters at a time,
# until one buffer is left, and then built in the same order. Levels count
# from the root. Each buffer stands at the centre of its loads.
set first_cell [lindex $::env(RESET_BUFFERS) 0]
set tree_cells {}
set tree_nets {}
set depth_of {}
dict for {label root} $resets {
    set points [lmap iterm [dict get $sinks_of $label] {pin_point $iterm}]
    set plan {}
    while 1 {
        set clusters [clusters_of $points]
        lappend plan $clusters
        set index 0
        set points [lmap cluster $clusters {list {*}[legal_spot {*}[centre $cluster]] [incr index]}]
        if {[llength $points] == 1} {
            break
        }
    }
    set depth [llength $plan]
    if {$depth > $::env(RESET_MAX_DEPTH)} {
        error "reset_tree: $label needs $depth levels of [join [lreverse [lmap clusters $plan {llength $clusters}]] {, }] buffers for [llength [dict get $sinks_of $label]] pins, over $::env(RESET_MAX_DEPTH)"
    }
    dict set depth_of $label $depth

    lappend tree_nets [$root getName]
    set level $depth
    set inputs {}
    foreach clusters $plan {
        set next {}
        foreach cluster $clusters {
            set loads [expr {$level == $depth ? [lmap point $cluster {lindex $point 2}] \
                                              : [lmap point $cluster {lindex $inputs [lindex $point 2]-1}]}]
            set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $first_cell \
                -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] \
                -location [legal_spot {*}[centre $cluster]] \
                -buffer_name reset_tree_${label}_level${level}_ -net_name reset_tree_${label}_level${level}_net]]
            lappend tree_cells [list $label $level $inst]
            lappend tree_nets [[[output_of $inst] getNet] getName]
            lappend next [lindex [signal_inputs $inst] 0]
        }
        set inputs $next
        incr level -1
    }

    # The multiplexer moves beside the top buffer. The long way from the
    # ports and the synchronizer is then on its inputs, where the repair
    # may buffer it, and not on the root, which is dont_touch.
    set top [lindex $tree_cells end 2]
    set mux [[net_driver $root] getInst]
    lassign [$top getLocation] x y
    $mux setLocation [expr {$x + [[$top getMaster] getWidth]}] $y
}

foreach entry $tree_cells {
    set name [[lindex $entry 2] getName]
    if {![string match reset_tree_* $name]} {
        error "reset_tree: a tree buffer was named $name"
    }
}
foreach name $tree_nets {
    if {![string match reset_tree_* $name] && $name ni [lmap root [dict values $resets] {$root getName}]} {
        error "reset_tree: a tree net was named $name"
    }
}

# ============================================================================
# Sizes
# ============================================================================

# Worst slew at the loads of a net, in ns at the slow corner
proc load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Each buffer starts at the smallest size and steps up while the slew at
# its loads is over the bound. A step up loads the level above, so the
# passes go on until none steps.
set sizes $::env(RESET_BUFFERS)
set max_slew $::env(RESET_MAX_SLEW)
for {set pass 1} {$pass <= [llength $sizes] + 2} {incr pass} {
    estimate_parasitics -placement
    set stepped 0
    foreach entry [lsort -integer -decreasing -index 1 $tree_cells] {
        set inst [lindex $entry 2]
        if {[load_slew [[[output_of $inst] getNet] getName]] <= $max_slew} {
            continue
        }
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < [llength $sizes] - 1} {
            replace_cell [$inst getName] [lindex $sizes $index+1]
            incr stepped
        }
    }
    if {!$stepped} {
        break
    }
}

estimate_parasitics -placement
set over {}
foreach name $tree_nets {
    set slew [load_slew $name]
    if {$slew > $max_slew} {
        lappend over [format "%s %.3f ns" $name $slew]
    }
}
if {[llength $over]} {
    error "reset_tree: [llength $over] tree nets over $max_slew ns at their loads: [join [lrange $over 0 9] {, }]"
}

# The repair that follows would buffer the roots and the long upper nets
# again and undo the planned depth, so every tree net is dont_touch. Hold
# repair can then pad none of them, and removal rests on the tree's delay.
set_dont_touch [get_nets $tree_nets]

# ============================================================================
# Report
# ============================================================================

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set lines {}
lappend lines "Reset trees after global placement, slow corner, $mode mode, placement parasitics"
lappend lines ""
lappend lines [format "%-14s %-12s %7s %6s %8s %10s" Reset Root Pins Depth Buffers "Worst slew"]
dict for {label root} $resets {
    set cells [lmap entry $tree_cells {expr {[lindex $entry 0] eq $label ? $entry : [continue]}}]
    set slews [lmap name $tree_nets {expr {[string match reset_tree_${label}_* $name] || $name eq [$root getName] ? [load_slew $name] : [continue]}}]
    lappend lines [format "%-14s %-12s %7d %6d %8d %10.3f" $label [$root getName] \
        [llength [dict get $sinks_of $label]] [dict get $depth_of $label] [llength $cells] [tcl::mathfunc::max {*}$slews]]
}
dict for {port count} $port_groups {
    lappend lines "$count synchronizer pins stay on port $port"
}

lappend lines ""
lappend lines [format "%-14s %5s %8s  %s" Reset Level Buffers Cells]
dict for {label root} $resets {
    for {set level 1} {$level <= [dict get $depth_of $label]} {incr level} {
        set used {}
        set count 0
        foreach entry $tree_cells {
            lassign $entry entry_label entry_level inst
            if {$entry_label eq $label && $entry_level == $level} {
                dict incr used [[$inst getMaster] getName]
                incr count
            }
        }
        lappend lines [format "%-14s %5d %8d  %s" $label $level $count [join [lmap {cell number} $used {format "%d %s" $number $cell}] ", "]]
    }
}

# Arrival of the release (rising) edge at the reset pins, from the ideal
# clock edge, since the clock tree is not built yet
lappend lines ""
lappend lines [format "%-14s %9s %9s %9s" Reset Earliest Latest Spread]
dict for {label root} $resets {
    set arrivals [lmap iterm [dict get $sinks_of $label] {get_property [get_pins [pin_name $iterm]] arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-14s %9.3f %9.3f %9.3f" $label $earliest $latest [expr {$latest - $earliest}]]
}

set channel [open $::env(REPORT_DIR)/3_reset_tree.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
