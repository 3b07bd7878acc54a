# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed block
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BUILD_DIR)/3_place.def

# Display controls act only inside a GUI session, which runs offscreen here.
# The TopMetal1 straps are hidden, as they would cover the cells.
set image $::env(BUILD_DIR)/$::env(DESIGN)_place.png
gui::show [join [list \
    {gui::set_display_controls "Layers/TopMetal1" visible false} \
    {gui::set_display_controls "Layers/TopVia1" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    [list save_image -width 2400 $image]] "\n"] false
