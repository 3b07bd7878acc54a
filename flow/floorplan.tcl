# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM rows, channels and pins
# ----------------------------------------------------------------------------

source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Outline
# ============================================================================

# Utilization counts cells and macros over the core.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width  0.48
set row_height  3.78
set utilization $::env(CORE_UTILIZATION)
set aspect      $::env(CORE_ASPECT_RATIO)
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)

# The outline follows the netlist until it is frozen by CORE_SIZE.
if {$::env(CORE_SIZE) eq ""} {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set rows      [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
    set sites     [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
} else {
    lassign $::env(CORE_SIZE) width height
    set rows  [expr {int(round($height / $row_height))}]
    set sites [expr {int(round($width / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows, %.1f%%), die %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height $rows \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

# Tracks on the cells' own grid, which the kit's defaults miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# ============================================================================
# SRAM rows
# ============================================================================

# Each macro is listed with its row and the x of its west edge. The south
# row is mirrored about x and the north row upright, so that the pin edge of
# every macro faces the core.
set channel $::env(MACRO_CHANNEL)
set halo    $::env(MACRO_HALO)
set macro_table {
    coefficient_a_low    south   600.00
    coefficient_b_low    south  1424.48
    coefficient_a_high   south  2248.96
    coefficient_b_high   south  3073.44
    history_reference    north  1300.00
    history_test         north  2124.48
    result_fifo          north  2950.00
}

proc find_macro {macros name} {
    set found {}
    foreach inst $macros {
        if {[string match "*${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

set placed {}
foreach {name side offset} $macro_table {
    set inst   [find_macro $macros $name]
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x      [expr {$margin_x + $offset}]
    if {$side eq "south"} {
        set y $margin_y
        set orientation MX
    } else {
        set y [expr {$margin_y + $core_height - $height}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set placed $name [list $inst $side $orientation $x $width $height]
}
if {[dict size $placed] != [llength $macros]} {
    error "floorplan: [llength $macros] macros in the netlist, [dict size $placed] placed"
}

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Neighbours in a row, west to east
set neighbours {}
foreach row {south north} {
    set members {}
    dict for {name entry} $placed {
        if {[lindex $entry 1] eq $row} {
            lappend members [list [lindex $entry 3] $name]
        }
    }
    set members [lmap member [lsort -real -index 0 $members] {lindex $member 1}]
    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
        lappend neighbours [list $row $west $east]
    }
}

# Soft blockages keep logic out of the channels, where the placer would
# otherwise crowd the channel mouths that the routes need.
foreach pair $neighbours {
    lassign $pair row west east
    lassign [dict get $placed $west] - - - west_x west_width west_height
    lassign [dict get $placed $east] - - - east_x - east_height
    set depth [expr {max($west_height, $east_height)}]
    if {$row eq "south"} {
        set y0 $margin_y
    } else {
        set y0 [expr {$margin_y + $core_height - $depth}]
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($west_x + $west_width) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($east_x * $dbu)}] [expr {round(($y0 + $depth) * $dbu)}]]
    $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

set die_top $die_height

proc bus_bits {bus width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$bus\[$bit\]"
    }
    return $bits
}

# Pairs that the column passes from south to north take the same x.
proc place_pair {south north x layer die_top} {
    place_pin -pin_name $south -layer $layer -location [list $x 0.0] -force_to_die_boundary
    place_pin -pin_name $north -layer $layer -location [list $x $die_top] -force_to_die_boundary
}

place_pair trigger_in trigger_out [expr {$margin_x + $::env(TRIGGER_PAIR_X)}] Metal2 $die_top

set pairs {{strobe_in strobe_out} {chain_in_valid chain_out_valid} {chain_in_ready chain_out_ready}}
foreach {south north width} {chain_in_tag chain_out_tag 8 chain_in_data chain_out_data 64} {
    foreach south_bit [bus_bits $south $width] north_bit [bus_bits $north $width] {
        lappend pairs [list $south_bit $north_bit]
    }
}
set west  [expr {$margin_x + $::env(CHAIN_PAIR_WEST)}]
set east  [expr {$margin_x + $::env(CHAIN_PAIR_EAST)}]
set pitch [expr {($east - $west) / ([llength $pairs] - 1)}]
if {$east > $margin_x + $core_width} {
    error "floorplan: chain pins end at $east um, beyond the core's east edge"
}

# Metal2 and Metal4 alternate, so neighbours sit on different layers.
set index 0
foreach pair $pairs {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set x [expr {round(($west + $index * $pitch) / 0.48) * 0.48}]
    place_pair {*}$pair $x $layer $die_top
    incr index
}

# The clocks enter at the middle of their edges.
place_pin -pin_name sample_clk -layer Metal3 -location [list 0.0 [expr {$die_height / 2}]] -force_to_die_boundary
place_pin -pin_name config_clk -layer Metal3 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary

# West edge: ADC streams beside the clock
set_io_pin_constraint -region left:* -pin_names {sample_rst_n}
set_io_pin_constraint -region left:* -group -order -pin_names [bus_bits adc_reference_data 16]
set_io_pin_constraint -region left:* -group -order -pin_names [bus_bits adc_test_data 16]

# East edge: register port, test and scan
set_io_pin_constraint -region right:* -pin_names {config_rst_n config_req config_write config_ack test_mode scan_en}
foreach {bus width} {config_addr 12 config_wdata 32 config_rdata 32 scan_in 16 scan_out 16} {
    set_io_pin_constraint -region right:* -group -order -pin_names [bus_bits $bus $width]
}

place_pins -hor_layers Metal3 -ver_layers Metal2

# The pin placer follows the netlist, so the pins are then set exactly as
# release 1.0 has them, with its shapes, layers and order, which the chip's
# floorplan keeps.
read_def -incremental $::env(START_PINS)

# ============================================================================
# Checks
# ============================================================================

set errors 0

# Macros: position, orientation, core edge and channel
foreach {name side offset} $macro_table {
    lassign [dict get $placed $name] inst - orientation
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        puts "ERROR floorplan: $name is [$inst getOrient], not $orientation"
        incr errors
    }
    if {[$box xMin] != round(($margin_x + $offset) * $dbu)} {
        puts "ERROR floorplan: $name at x [expr {double([$box xMin]) / $dbu - $margin_x}], not $offset"
        incr errors
    }
    set gap [expr {$side eq "south" ? [$box yMin] - round($margin_y * $dbu)
                                    : round(($margin_y + $core_height) * $dbu) - [$box yMax]}]
    if {$gap != 0} {
        puts "ERROR floorplan: $name is not flush with the $side edge of the core"
        incr errors
    }
}
foreach pair $neighbours {
    lassign $pair row west east
    set gap [expr {[[[lindex [dict get $placed $east] 0] getBBox] xMin]
                   - [[[lindex [dict get $placed $west] 0] getBBox] xMax]}]
    if {$gap < round($channel * $dbu)} {
        puts "ERROR floorplan: the channel between $west and $east is [expr {double($gap) / $dbu}] um"
        incr errors
    }
}

# Pins: every port placed, pairs on the same x and clear of both rows
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "ERROR floorplan: port [$bterm getName] is not placed"
        incr errors
    }
}
lappend pairs {trigger_in trigger_out}
foreach pair $pairs {
    lassign $pair south north
    set south_box [[lindex [[$block findBTerm $south] getBPins] 0] getBBox]
    set north_box [[lindex [[$block findBTerm $north] getBPins] 0] getBBox]
    if {[$south_box xCenter] != [$north_box xCenter] || [$south_box yMin] != 0
        || [$north_box yMax] != round($die_height * $dbu)} {
        puts "ERROR floorplan: $south and $north are not a matched south and north pair"
        incr errors
    }
    dict for {name entry} $placed {
        set box [[lindex $entry 0] getBBox]
        if {[$south_box xCenter] > [$box xMin] && [$south_box xCenter] < [$box xMax]} {
            puts "ERROR floorplan: $south and $north lie across $name"
            incr errors
        }
    }
}

if {$errors} {
    error "floorplan: $errors check(s) failed"
}

save_checkpoint 2_1_floorplan
