# ============================================================================
# floorplan_picture.tcl
# Floorplan picture: macros, placed cells and chip-grid straps
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# Signal routing and the rails and straps on M1 to M7 would cover the cells,
# so only M4, which fills the SRAMs, and the chip grid on M8 and M9 are drawn.
set shown_layers {M4 M8 M9}
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] [expr {[$layer getName] in $shown_layers}]]
  }
}
foreach control {Nets/Signal Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
                 Instances/Physical/* Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}

# Cell outlines are drawn only above a size on screen, so the picture is taken
# at 0.07 um a pixel, just under the largest image, and scaled down afterwards.
save_image -resolution 0.07 {*}$options $::env(PICTURE_PNG)
