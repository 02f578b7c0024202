# ============================================================================
# floorplan.tcl
# L outline, macros, pins, grid, taps and scan flops
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# The clock muxes keep their own cells, because repair would otherwise share
# the scan_mode inverters of the two clock roots.
foreach inst [$block getInsts] {
  if {[regexp {clock_mux[./]u_select} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The L was frozen with the RTL: a 456.84 x 228.42 um box with its elbow at
# (228.42, 114.21), sized from the cell area with every flop counted as its
# scan twin at 52% utilization. It no longer follows the netlist.
set height      228.42
set width       456.84
set elbow_x     228.42
set elbow_y     114.21
set margin      1.08
set row_height  0.27
set site_width  0.054

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "Outline: macros %.0f um2, cells %.0f um2, die %.2f x %.2f um (frozen)" \
  $macro_area $cell_area $width $height]

# ----------------------------------------------------------------------------
# L die and core
# ----------------------------------------------------------------------------
set die_polygon [list 0 0  $width 0  $width $elbow_y  $elbow_x $elbow_y  $elbow_x $height  0 $height]

set core_west  $margin
set core_south $margin
set core_east  [expr {$width - $margin}]
set core_north [expr {$height - $margin}]
set notch_x    [expr {$elbow_x - $margin}]
set notch_y    [expr {$elbow_y - $margin}]
set core_polygon [list $core_west $core_south  $core_east $core_south  $core_east $notch_y \
                       $notch_x $notch_y  $notch_x $core_north  $core_west $core_north]

initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl
set_layers

set core_polygon_area [expr {1.5 * $height * $height - 6 * $margin * $height + 4 * $margin * $margin}]
puts [format "Core L area %.0f um2, planned utilization %.3f" $core_polygon_area \
  [expr {($macro_area + $cell_area) / $core_polygon_area}]]

# ----------------------------------------------------------------------------
# Macros, pins, taps and grid
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $tapless_depth \
  -row_min_height $tapless_depth

source $::env(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl
global_connect

write_stage 1_floorplan
