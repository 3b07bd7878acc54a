# ----------------------------------------------------------------------------
# eco_readback.tcl
# Patched DEF read back, checked, and saved as database
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO_DIR)
set started  [clock milliseconds]
set faults   {}

proc lap {step} {
    global started
    set now [clock milliseconds]
    puts [format "ECO time: %-16s %7.1f s" $step [expr {($now - $started) / 1000.0}]]
    set started $now
}

proc fault {text} {
    global faults
    puts "ECO check: FAIL $text"
    lappend faults $text
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
lap "read"

set touched {}
set channel [open $out/eco_touched.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "touched net $name is not in the patched DEF"
    } else {
        lappend touched $net
    }
}
close $channel

# ============================================================================
# Edits
# ============================================================================

# The edit list is read again, with each step checked in place of done.
set edit_count 0
proc eco_new_net {name} {
    global block edit_count
    incr edit_count
    if {[$block findNet $name] eq "NULL"} {
        fault "new net $name is missing"
    }
}

proc eco_connect {inst_name pin_name net_name} {
    global block edit_count
    incr edit_count
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL"} {
        fault "no pin $inst_name/$pin_name"
        return
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$name ne $net_name} {
        fault "$inst_name/$pin_name is on $name, not $net_name"
    }
}

source $::env(ECO_EDITS)
puts "ECO check: $edit_count edit steps read back"

# ============================================================================
# Placement, wiring and antennas
# ============================================================================

if {[catch {check_placement -verbose -report_file_name $out/eco_placement.rpt} message]} {
    fault "check_placement: $message"
}
lap "placement"

# The connectivity check of the layout tool is a hook of its own.
if {![info exists ::env(ECO_WIRING_CHECK)] || ![file exists $::env(ECO_WIRING_CHECK)]} {
    fault "no wiring check script is given (ECO_WIRING_CHECK)"
} else {
    set opens [source $::env(ECO_WIRING_CHECK)]
    if {![string is integer -strict $opens] || $opens != 0} {
        fault "wiring check: $opens faults"
    }
}
lap "wiring"

foreach net $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        fault "[$net getName] has $pins pins and no wiring"
    }
}

set antenna 0
foreach net $touched {
    incr antenna [check_antennas -net [$net getName] -report_file $out/eco_readback_antenna_[$net getId].txt]
}
puts "ECO check: $antenna antenna violations on the touched nets"
if {$antenna} {
    fault "$antenna antenna violations on the touched nets"
}
set design_antenna [check_antennas -report_file $out/eco_readback_antenna.txt]
puts "ECO check: $design_antenna antenna violations in the design"
if {$design_antenna} {
    fault "$design_antenna antenna violations in the design"
}
lap "antennas"

# ============================================================================
# Rules around the touched nets
# ============================================================================

# The box takes every touched wire and a margin of a gcell or two.
set margin [expr {round($::env(ECO_DRC_MARGIN) * [$block getDefUnits])}]
set box {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set bounds [$wire getBBox]
    if {$bounds eq "NULL"} {
        continue
    }
    set rect [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {![llength $box]} {
        set box $rect
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
                      [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
    }
}
if {![llength $box]} {
    fault "no touched net has wiring to check"
} else {
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    drt::check_drc -box $box -output_file $out/eco_readback_drc.rpt
    set channel [open $out/eco_readback_drc.rpt]
    set text [read $channel]
    close $channel
    set violations [regexp -all {violation type} $text]
    if {!$violations && [string trim $text] ne ""} {
        fault "$out/eco_readback_drc.rpt holds no violation that can be read"
    }
    puts [format "ECO check: %d violations in (%.1f %.1f) (%.1f %.1f) um" $violations \
        {*}[lmap value $box {expr {$value / double([$block getDefUnits])}}]]
    if {$violations} {
        fault "$violations violations around the touched nets"
    }
}
lap "rules"

# ============================================================================
# Clock spacing
# ============================================================================

# The router saw the held clock nets as plain obstacles, without the wider
# spacing of their non-default rule, so the touched wires are measured
# against it here. Vias are left out of this count.
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

set touched_boxes {}
foreach net $touched {
    lappend touched_boxes {*}[wire_boxes $net]
}
set reach [expr {2 * [$block getDefUnits]}]
lassign {inf inf -inf -inf} low_x low_y high_x high_y
foreach box $touched_boxes {
    lassign $box layer x1 y1 x2 y2
    set low_x  [expr {min($low_x, $x1 - $reach)}]
    set low_y  [expr {min($low_y, $y1 - $reach)}]
    set high_x [expr {max($high_x, $x2 + $reach)}]
    set high_y [expr {max($high_y, $y2 + $reach)}]
}
set close 0
set ruled 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    incr ruled
    set spacing {}
    foreach layer_rule [$rule getLayerRules] {
        dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    foreach clock_box [wire_boxes $net] {
        lassign $clock_box layer x1 y1 x2 y2
        if {![dict exists $spacing $layer] || $x2 < $low_x || $x1 > $high_x || $y2 < $low_y || $y1 > $high_y} {
            continue
        }
        set limit [dict get $spacing $layer]
        foreach box $touched_boxes {
            lassign $box touched_layer a1 b1 a2 b2
            if {$touched_layer ne $layer} {
                continue
            }
            set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
            set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
            if {$dx < $limit && $dy < $limit && hypot($dx, $dy) < $limit} {
                incr close
                puts "ECO check: [$net getName] on $layer lies [expr {hypot($dx, $dy)}] from a touched wire, under its rule's $limit"
            }
        }
    }
}
puts "ECO check: $close touched wires closer to the $ruled clock nets with a rule than it allows"
if {$close} {
    fault "$close touched wires too close to clock nets with a non-default rule"
}
lap "clock spacing"

# ============================================================================
# Database and netlist
# ============================================================================

if {[llength $faults]} {
    error "eco read-back: [llength $faults] checks failed: [join $faults {; }]"
}

# The flow keeps every spare and its tie nets under dont_touch, which the
# DEF cannot carry.
set flagged 0
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_SPARE_PATTERN) [$inst getName]]} {
        $inst setDoNotTouch 1
        incr flagged
    }
}
foreach net [$block getNets] {
    if {[string match $::env(ECO_SPARE_PATTERN) [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "ECO check: $flagged spare cells under dont_touch"

write_db $out/6_eco.odb
write_verilog $out/6_eco.v
lap "write"
puts "ECO check: PASS"
