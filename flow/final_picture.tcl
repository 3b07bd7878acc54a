# ----------------------------------------------------------------------------
# final_picture.tcl
# Layout picture of the routed block
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BUILD_DIR)/6_final.def

# Display controls act only inside a GUI session, which runs offscreen here.
# The TopMetal1 straps and the fillers are hidden, so the wiring shows.
set image $::env(BUILD_DIR)/$::env(DESIGN)_route.png
gui::show [join [list \
    {gui::set_display_controls "Layers/TopMetal1" visible false} \
    {gui::set_display_controls "Layers/TopVia1" visible false} \
    {gui::set_display_controls "Instances/Physical/Fill cell" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    [list save_image -width 2400 $image]] "\n"] false
