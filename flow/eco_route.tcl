# ----------------------------------------------------------------------------
# eco_route.tcl
# Metal-only ECO: edits applied, touched nets routed alone
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO_DIR)
set started  [clock milliseconds]

proc lap {step} {
    global started
    set now [clock milliseconds]
    puts [format "ECO time: %-16s %7.1f s" $step [expr {($now - $started) / 1000.0}]]
    set started $now
}

# ============================================================================
# Held layout
# ============================================================================

# Every net of the start comes in as special wiring from eco_hold.py, so
# that neither router can move it. The touched nets are made regular again
# below.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_HOLD_DEF)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni {VDD VSS}} {
        error "eco: [$net getName] is not held; the scratch DEF must come from eco_hold.py"
    }
}
lap "read"

# ============================================================================
# Edits
# ============================================================================

set touched {}
set moves   {}
set held_pins $::env(ECO_HELD_PINS)

proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        error "eco: $name is a [string tolower [$net getSigType]] net, which a metal-only ECO keeps"
    }
    return $net
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
}

proc eco_connect {inst_name pin_name net_name} {
    global block held_pins moves
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || $pin_name in $held_pins} {
        error "eco: $inst_name/$pin_name is a clock, scan or supply pin, which the ECO keeps"
    }
    set net [find_net $net_name]
    set old [$iterm getNet]
    if {$old eq $net} {
        puts "ECO: $inst_name/$pin_name is on $net_name already"
        return
    }
    if {$old ne "NULL"} {
        find_net [$old getName]
        touch $old
    }
    touch $net

    # Spares and their tie nets are dont_touch in the flow's database, which
    # refuses pin changes on them. The flags are lifted for the change and
    # set again behind it.
    set flagged {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend flagged $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $flagged {
        $object setDoNotTouch 1
    }
    lappend moves [list $inst_name $pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}

source $::env(ECO_EDITS)
if {![llength $touched]} {
    error "eco: $::env(ECO_EDITS) changes no pin"
}

# ============================================================================
# Old wiring of the touched nets
# ============================================================================

set removed 0
foreach net $touched {
    foreach swire [$net getSWires] {
        incr removed [llength [$swire getWires]]
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts [format "ECO: %-40s %3d pins, %5d old shapes removed" [$net getName] $pins $removed]
    set removed 0
}
lap "edits"

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

global_route -guide_file $out/eco_route.guide \
    -congestion_report_file $out/eco_congestion.rpt \
    -congestion_iterations $::env(GRT_ITERATIONS) -verbose
lap "global route"

# ============================================================================
# Detailed route
# ============================================================================

# The layers are those of set_routing_layers above. A metal-only change may
# cure antennas only by layer jumps. The router's own option for that comes
# from the tools' settings (ECO_ROUTE_OPTIONS), and the cell count below
# catches a diode all the same.
detailed_route \
    -output_drc      $out/eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1 \
    {*}$::env(ECO_ROUTE_OPTIONS)
lap "detailed route"

# ============================================================================
# Checks
# ============================================================================

set channel [open $out/eco_drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all {violation type} $text]
if {!$violations && [string trim $text] ne ""} {
    error "eco: $out/eco_drc.rpt holds no violation that can be read"
}
puts "ECO: detailed route left $violations violations"
if {$violations} {
    error "eco: $violations violations left after detailed routing"
}

# A repair that adds a cell breaks the base layers.
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "eco: the routers added [expr {$cells_after - $cells_before}] cells"
}

# A diode is a new cell, so a touched net that still breaks an antenna rule
# stops the stage here.
set antenna 0
foreach net $touched {
    incr antenna [check_antennas -net [$net getName] -report_file $out/eco_antenna_[$net getId].txt]
}
puts "ECO: $antenna antenna violations on the touched nets"
if {$antenna} {
    error "eco: $antenna antenna violations on the touched nets; a diode would be a new cell"
}

foreach net $touched {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco: [$net getName] has no wiring after the route"
    }
}
lap "checks"

# ============================================================================
# Results
# ============================================================================

set channel [open $out/eco_moves.txt w]
foreach move $moves {
    puts $channel [join $move " "]
}
close $channel

write_def $out/eco_routed.def

# The net list goes last, so that the splice never reads a partial stage.
set channel [open $out/eco_touched.txt w]
foreach net $touched {
    puts $channel [$net getName]
}
close $channel
lap "write"
