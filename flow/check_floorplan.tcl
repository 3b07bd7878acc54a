# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/load.tcl

set layout $::env(BUILD_DIR)/3_place.odb
if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) ne ""} {
    set layout $::env(CHECK_LAYOUT)
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0

# Prints one result line and counts the failures.
proc check {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc level {layer_name} {
    global tech
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "check_floorplan: no layer $layer_name"
    }
    return [$layer getRoutingLevel]
}

# ============================================================================
# Settings
# ============================================================================

check settings_aspect [expr {abs($::env(CORE_ASPECT_RATIO) - 4.0) < 1e-6}] \
    "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO), target 4.0"
if {$::env(CORE_SIZE) eq ""} {
    check settings_utilization [expr {abs($::env(CORE_UTILIZATION) - 0.62) < 1e-6}] \
        "CORE_UTILIZATION $::env(CORE_UTILIZATION), target 0.62"
} else {
    lassign $::env(CORE_SIZE) frozen_width frozen_height
    set ratio [expr {$frozen_width / $frozen_height}]
    check settings_outline [expr {abs($ratio - 4.0) <= 0.12}] \
        "outline frozen at $::env(CORE_SIZE) um, ratio [format %.3f $ratio]"
}
check settings_channel [expr {$::env(MACRO_CHANNEL) == 40.0}] "MACRO_CHANNEL $::env(MACRO_CHANNEL) um, target 40"
check settings_halo [expr {$::env(MACRO_HALO) > 0.0}] "MACRO_HALO $::env(MACRO_HALO) um"
check settings_scan_chains [expr {$::env(SCAN_CHAINS) == 16}] "SCAN_CHAINS $::env(SCAN_CHAINS), target 16"
check settings_scan_flop [expr {$::env(SCAN_FLOP) eq "sg13g2_sdfrbp_1"}] "SCAN_FLOP $::env(SCAN_FLOP)"

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set bottom_level [level $bottom_layer]
set top_level    [level $top_layer]
check settings_signal_layers \
    [expr {$bottom_level >= [level Metal1] && $top_level == [level Metal5]}] \
    "SIGNAL_LAYERS $::env(SIGNAL_LAYERS), allowed Metal1 to Metal5"

# ============================================================================
# Outline and utilization
# ============================================================================

# The outline may miss 4:1 by whole rows and by the fixed margins, which
# come to about 1.5 %.
set die_ratio  [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
check outline [expr {abs($die_ratio - 4.0) <= 0.12 && abs($core_ratio - 4.0) <= 0.12}] \
    [format "die %.2f x %.2f um (%.3f), core %.2f x %.2f um (%.3f), target 4 +- 0.12" \
         [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]

# Fill and decap cells are not counted.
set physical_cells {sg13g2_fill_* sg13g2_decap_*}
set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set skip 0
    foreach pattern $physical_cells {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# The scan swap alone lifts the 62 % start by about 8 points (19,540 flops,
# 20 um2 more each) and repair adds more, so less than 62 % means lost logic.
# Above 75 % the clock tree, hold buffers and routing lose the room that the
# outline was sized for.
check utilization [expr {$utilization >= 0.62 && $utilization <= 0.75}] \
    [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), band 62 to 75 %%" \
         [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] \
         [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# ============================================================================
# SRAM rows
# ============================================================================

# Row, x range in um from the core's west edge, west to east within a row
set macro_table {
    coefficient_a_low    south   600  3860
    coefficient_b_low    south   600  3860
    coefficient_a_high   south   600  3860
    coefficient_b_high   south   600  3860
    history_reference    north  1300  2910
    history_test         north  1300  2910
    result_fifo          north  2950  3730
}

# Ranges are given to 0.01 mm.
set range_tolerance 5.0

check macro_count [expr {[llength $macros] == [llength $macro_table] / 4}] \
    "[llength $macros] macros, [expr {[llength $macro_table] / 4}] expected"

set rows {south {} north {}}
foreach {name row west_limit east_limit} $macro_table {
    set found {}
    foreach inst $macros {
        if {[string match "*${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        check macro_$name 0 "[llength $found] macros match the name"
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    set x0   [expr {[um [$box xMin]] - [um [$core xMin]]}]
    set x1   [expr {[um [$box xMax]] - [um [$core xMin]]}]
    dict lappend rows $row [list $x0 $name $inst]

    if {$row eq "south"} {
        set flush     [expr {[$box yMin] == [$core yMin]}]
        set pin_edge  [$box yMax]
        set expected  MX
    } else {
        set flush     [expr {[$box yMax] == [$core yMax]}]
        set pin_edge  [$box yMin]
        set expected  R0
    }

    # Every signal pin must sit on the edge that faces the core.
    set pins    0
    set outside 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr pins
        if {[$pin_box yMax] < $pin_edge - $dbu || [$pin_box yMin] > $pin_edge + $dbu} {
            incr outside
        }
    }

    set in_range [expr {$x0 >= $west_limit - $range_tolerance && $x1 <= $east_limit + $range_tolerance}]
    set status   [$inst getPlacementStatus]
    check macro_$name [expr {$flush && $in_range && [$inst getOrient] eq $expected
                             && $pins > 0 && !$outside && $status in {FIRM FIXED LOCKED COVER}}] \
        [format "%s row%s, x %.2f to %.2f um (allowed %d to %d), %s (want %s), %d of %d pins off the core edge, %s" \
             $row [expr {$flush ? "" : " but not at the core edge"}] $x0 $x1 $west_limit $east_limit \
             [$inst getOrient] $expected $outside $pins $status]
}

# Order, channels, soft blockages and halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [$blockage getBBox]
    }
}
set table_order {south {} north {}}
foreach {name row - -} $macro_table {
    dict lappend table_order $row $name
}
foreach row {south north} {
    set members [lsort -real -index 0 [dict get $rows $row]]
    set order   [lmap member $members {lindex $member 1}]
    check order_$row [expr {$order eq [dict get $table_order $row]}] "west to east: [join $order {, }]"

    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
        set west_box [[lindex $west 2] getBBox]
        set east_box [[lindex $east 2] getBBox]
        set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        check channel_[lindex $west 1]_[lindex $east 1] [expr {$gap >= 40.0 - 1e-6}] \
            [format "%.2f um, at least 40" $gap]

        # A blockage must fill the channel over the shallower macro's depth.
        set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
        set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
        set covered 0
        foreach blockage $soft_blockages {
            if {[$blockage xMin] <= [$west_box xMax] && [$blockage xMax] >= [$east_box xMin]
                && [$blockage yMin] <= $y0 && [$blockage yMax] >= $y1} {
                set covered 1
            }
        }
        check blockage_[lindex $west 1]_[lindex $east 1] $covered \
            [expr {$covered ? "soft blockage across the channel" : "no soft blockage fills the channel"}]
    }
}

set halo_rows  0
set halo_cells 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr halo_rows
        }
    }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            incr halo_cells
        }
    }
}
check halos [expr {$halo > 0 && !$halo_rows && !$halo_cells}] \
    "$halo_rows rows and $halo_cells cells within $::env(MACRO_HALO) um of a macro"

# ============================================================================
# Pins
# ============================================================================

set side_patterns {
    west   {adc_reference_data* adc_test_data* sample_clk sample_rst_n}
    east   {config_* test_mode scan_en scan_in* scan_out*}
    south  {trigger_in strobe_in chain_in_*}
    north  {trigger_out strobe_out chain_out_*}
}

proc expected_side {name} {
    global side_patterns
    dict for {side patterns} $side_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return none
}

proc pin_side {box} {
    global die
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}]
}

set wrong_side   {}
set wrong_layer  {}
set signal_pins  0
set supply_boxes {VDD 0 VSS 0}
set supply_wrong {}
set pin_of       {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                dict incr supply_boxes $name
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend supply_wrong "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend wrong_side "$name unplaced"
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set side  [pin_side $box]
    dict set pin_of $name [list $side [$box xCenter] [$layer getName]]
    if {$side ne [expected_side $name]} {
        lappend wrong_side "$name on $side, wants [expected_side $name]"
    }
    if {[$layer getRoutingLevel] < $bottom_level || [$layer getRoutingLevel] > $top_level} {
        lappend wrong_layer "$name on [$layer getName]"
    }
}
check pin_sides [expr {$signal_pins > 0 && ![llength $wrong_side]}] \
    "$signal_pins signal pins, [llength $wrong_side] wrong[expr {[llength $wrong_side] ? " ([join [lrange $wrong_side 0 4] {, }])" : ""}]"
check pin_layers [expr {![llength $wrong_layer]}] \
    "[llength $wrong_layer] signal pins outside $::env(SIGNAL_LAYERS)[expr {[llength $wrong_layer] ? " ([join [lrange $wrong_layer 0 4] {, }])" : ""}]"

# Each south pin has its north partner at the same x and on the same layer,
# where neither SRAM row lies.
set macro_spans [lmap inst $macros {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]
set pairs      0
set unmatched  {}
set misplaced  {}
dict for {south entry} $pin_of {
    if {[lindex $entry 0] ne "south"} {
        continue
    }
    incr pairs
    set north [regsub {_in} $south {_out}]
    lassign $entry - x layer
    if {![dict exists $pin_of $north] || [lindex [dict get $pin_of $north] 0] ne "north"
        || [lindex [dict get $pin_of $north] 1] != $x || [lindex [dict get $pin_of $north] 2] ne $layer} {
        lappend unmatched $south
        continue
    }
    set offset [expr {[um $x] - [um [$core xMin]]}]
    if {[string match trigger* $south]} {
        set allowed [expr {abs($offset - 300.0) <= 50.0}]
    } else {
        set allowed [expr {$offset >= 3900.0 - 0.5 && $offset <= 4100.0 + 0.5}]
    }
    foreach span $macro_spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            set allowed 0
        }
    }
    if {!$allowed} {
        lappend misplaced [format "%s at %.2f um" $south $offset]
    }
}
check pin_pairs [expr {$pairs > 0 && ![llength $unmatched]}] \
    "$pairs south pins, [llength $unmatched] without a north partner at the same x and layer[expr {[llength $unmatched] ? " ([join [lrange $unmatched 0 4] {, }])" : ""}]"
check pin_pair_offsets [expr {$pairs > 0 && ![llength $misplaced]}] \
    "trigger pair at 300 +- 50 um, strobe and chain pairs within 3900 to 4100 um, clear of the SRAM rows; [llength $misplaced] outside[expr {[llength $misplaced] ? " ([join [lrange $misplaced 0 4] {, }])" : ""}]"

# ============================================================================
# Routing layers and supply pins
# ============================================================================

check supply_pins [expr {[dict get $supply_boxes VDD] > 0 && [dict get $supply_boxes VSS] > 0
                         && ![llength $supply_wrong]}] \
    "VDD [dict get $supply_boxes VDD] and VSS [dict get $supply_boxes VSS] pin shapes, [llength $supply_wrong] off TopMetal1"

# Special wires, pins, blockages and routed signal wires
set top_metal  [$tech findLayer TopMetal2]
set top_via    [$tech findLayer TopVia2]
set top_shapes 0
set routed     0
set wire_top   0
set shape      [odb::dbShape]
set iterator   [odb::dbWireShapeItr]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [expr {$via eq "NULL" ? {} : [list [$via getTopLayer] [$via getBottomLayer]]}]
            } else {
                set layers [list [$box getTechLayer]]
            }
            if {$top_metal in $layers} {
                incr top_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            if {$via ne "NULL" && $top_metal in [list [$via getTopLayer] [$via getBottomLayer]]} {
                incr top_shapes
            }
        } else {
            set layer [$shape getTechLayer]
            if {$layer eq $top_metal || $layer eq $top_via} {
                incr top_shapes
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $wire_top} {
                set wire_top [$layer getRoutingLevel]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_metal} {
                incr top_shapes
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $top_metal} {
        incr top_shapes
    }
}
check top_metal2 [expr {!$top_shapes}] "$top_shapes shapes on TopMetal2, $routed nets with signal wires"

# A DEF does not carry the layer limits, so only the wires speak there.
set min_routing [$block getMinRoutingLayer]
set max_routing [$block getMaxRoutingLayer]
if {$max_routing > 0} {
    set limits_kept [expr {$min_routing == $bottom_level && $max_routing == $top_level}]
    set limits "the design routes on levels $min_routing to $max_routing"
} else {
    set limits_kept 1
    set limits "no layer limits in the input"
}
check routing_layers [expr {$limits_kept && $wire_top <= $top_level}] \
    "$limits, signal wires reach level $wire_top, $::env(SIGNAL_LAYERS) is $bottom_level to $top_level"

# ============================================================================
# Scan
# ============================================================================

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        return 0
    }
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Follows a net back through buffers, inverters and clock gates to a port.
proc source_port {net} {
    global port_of_net
    set seen {}
    set port ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists port_of_net($name)]} {
            set port $port_of_net($name)
            break
        }
        lappend seen $name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input "NULL"
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set input [$inst findITerm CLK]
        } elseif {[is_buffer $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach name $seen {
        set port_of_net($name) $port
    }
    return $port
}

# Scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Spare cells are left out of every scan check by their name. A spare flop
# has its clock and inputs tied and sits on no chain, because it is kept for
# a later metal-only fix and is not part of scan. Instead each spare is
# counted by kind, and a spare flop on a chain or on a clock fails.
set spare_pattern spare_*
set spares        {}
set spare_flops   {}
set spare_kinds   {}
foreach inst $cells {
    if {![string match $spare_pattern [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    lappend spares $inst
    dict incr spare_kinds [$master getName]
    if {[$master findMTerm CLK] ne "NULL"} {
        lappend spare_flops $inst
    }
}

# Every flop, scan or plain
set flops      {}
set plain      {}
set flop_kinds {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL"
        || ([$master findMTerm D] eq "NULL" && [$master findMTerm SCD] eq "NULL")
        || [string match $spare_pattern [$inst getName]]} {
        continue
    }
    dict incr flop_kinds [$master getName]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
    } else {
        lappend flops $inst
    }
}
set kinds [join [lmap {kind count} $flop_kinds {string cat "$count $kind"}] {, }]
check scan_flops [expr {[llength $flops] > 0 && ![llength $plain]}] \
    "[llength $plain] plain flops of [expr {[llength $flops] + [llength $plain]}] ($kinds)"

set no_enable 0
foreach inst $flops {
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        incr no_enable
    }
}
check scan_enable [expr {!$no_enable}] "$no_enable scan flops with SCE not driven from scan_en"

# Walk each chain from scan_in to scan_out.
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set on_chain    {}
set lengths     {}
set broken      {}
set crossing    {}
set sync_ends   {}
set first_stages 0
foreach inst $flops {
    if {[string match {*synchronizer*first_stage*} [$inst getName]]} {
        incr first_stages
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length  0
    set last    ""
    set clocks  {}
    set ended   0
    while {$net ne "NULL" && $length <= [llength $flops]} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend broken "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at $object"
            }
            set ended 1
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend broken "chain $chain meets [$object getName] a second time"
            break
        }
        dict set on_chain [$object getName] $chain
        dict set clocks [source_port [[$object findITerm CLK] getNet]] 1
        set last $object
        incr length
        set net [[$object findITerm Q] getNet]
    }
    if {!$ended && ![llength $broken]} {
        lappend broken "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    set wanted [expr {$chain == $chain_count - 1 ? "config_clk" : "sample_clk"}]
    if {[dict keys $clocks] ne [list $wanted]} {
        lappend crossing "chain $chain on [join [dict keys $clocks] { and }]"
    }
    if {$last ne "" && [string match {*synchronizer*first_stage*} [$last getName]]} {
        lappend sync_ends "chain $chain on [$last getName]"
    }
}

check scan_chains [expr {$chain_count == 16 && ![llength $broken]}] \
    "$chain_count chains, target 16[expr {[llength $broken] ? "; [join [lrange $broken 0 4] {; }]" : ""}]"
set stitched 0
foreach inst $flops {
    if {[dict exists $on_chain [$inst getName]]} {
        incr stitched
    }
}
check scan_coverage [expr {$stitched == [llength $flops]}] \
    "$stitched of [llength $flops] scan flops on a chain"
check scan_clocks [expr {![llength $crossing] && $chain_count == 16}] \
    "chains 0 to 14 on sample_clk only, chain 15 on config_clk only[expr {[llength $crossing] ? "; [join [lrange $crossing 0 4] {; }]" : ""}]"
check scan_synchronizers [expr {$first_stages > 0 && ![llength $sync_ends]}] \
    "$first_stages synchronizer first stages, [llength $sync_ends] at a chain end[expr {[llength $sync_ends] ? " ([join $sync_ends {, }])" : ""}]"

set spare_chained {}
set spare_clocked {}
foreach inst $spare_flops {
    if {[dict exists $on_chain [$inst getName]]} {
        lappend spare_chained [$inst getName]
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [source_port $clock_net] ne ""} {
        lappend spare_clocked "[$inst getName] on [source_port $clock_net]"
    }
}
set kinds [join [lmap {kind count} $spare_kinds {string cat "$count $kind"}] {, }]
check spare_cells [expr {[llength $spares] > 0}] \
    "[llength $spares] cells named $spare_pattern[expr {[llength $spares] ? " ($kinds)" : ""}], left out of the scan checks"
check spare_flops [expr {![llength $spare_chained] && ![llength $spare_clocked]}] \
    "[llength $spare_flops] spare flops, [llength $spare_chained] on a chain, [llength $spare_clocked] on a clock[expr {[llength $spare_chained] + [llength $spare_clocked] ? " ([join [lrange [concat $spare_chained $spare_clocked] 0 4] {, }])" : ""}]"

# The shift time follows the longest chain, so every sample chain must lie
# within 1 % of their mean.
set sample_lengths [lrange $lengths 0 end-1]
if {[llength $sample_lengths]} {
    set mean    [expr {double([tcl::mathop::+ {*}$sample_lengths]) / [llength $sample_lengths]}]
    set longest [tcl::mathfunc::max {*}$sample_lengths]
    set shortest [tcl::mathfunc::min {*}$sample_lengths]
    check scan_balance [expr {$longest <= 1.01 * $mean && $shortest >= 0.99 * $mean}] \
        [format "chains 0 to 14 hold %d to %d flops, mean %.1f, tolerance 1 %%; chain 15 holds %d" \
             $shortest $longest $mean [lindex $lengths end]]
} else {
    check scan_balance 0 "no chains"
}

# ============================================================================
# Result
# ============================================================================

puts "check_floorplan: $failures check(s) failed on $layout"
if {$failures} {
    exit 1
}
