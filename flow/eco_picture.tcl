# ----------------------------------------------------------------------------
# eco_picture.tcl
# Picture of the ECO's touched nets over the layout
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BUILD_DIR)/6_final.def

# The touched nets are highlighted over the layout with the other nets'
# wiring hidden, in the area that holds them and a margin.
set block [ord::get_db_block]
set nets {}
set channel [open $::env(ECO_DIR)/eco_touched.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_picture: no net $name"
    }
    lappend nets $net
}
close $channel

set dbu [$block getDefUnits]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach net $nets {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {40 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
              [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

set names [lmap net $nets {$net getName}]
set image $::env(BUILD_DIR)/$::env(DESIGN)_eco.png
gui::show [join [list \
    {gui::set_display_controls "Layers/TopMetal1" visible false} \
    {gui::set_display_controls "Layers/TopVia1" visible false} \
    {gui::set_display_controls "Instances/Physical/Fill cell" visible false} \
    {gui::set_display_controls "Instances/*" visible false} \
    {gui::set_display_controls "Nets/Signal" visible false} \
    {gui::set_display_controls "Nets/Clock" visible false} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    [list foreach name $names {gui::highlight_net $name 0}] \
    [list save_image -area $area -width 1600 $image]] "\n"] false
