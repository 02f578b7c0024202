# ============================================================================
# picture.tcl
# Layout picture of a saved stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells, so they are dropped from this
# session's copy only; nothing is written back.
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
