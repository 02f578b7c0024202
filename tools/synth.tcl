# ==============================================================================
# synth.tcl
# gatesyn synthesis of dunedin_vxp at SS
# ==============================================================================

set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Sequential cells are LVT only, and SLVT is offered for logic and buffers.
foreach liberty $env(SYNTH_LIBERTY) {
  read_liberty $liberty
}

# DFFHQx4 has no scan twin, the platform bars the weak cells, and latches come
# only as lockups placed with the chains.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
  DFFLQ* DFFASRHQN* DHL* DLL*
}
set_dont_use $dont_use_cells

read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set release_lanes $env(RELEASE_LANES)
read_rtl -top dunedin_vxp -parameter RELEASE_LANES=$release_lanes -ignore_assertions $env(RTL_FILES)

# Registers keep their RTL names and count, so that the netlist can be checked
# register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# A late derate over that of the layout leaves room for placement and repair.
set_layout_estimate -figures {derate 0.05}

# An ECO run builds its operators as the release run did (SYNTH_LIKE, that
# run's choices.txt), so that the patched netlist keeps the release structure
# where the RTL is unchanged.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like_options [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $out_dir/stages {*}$like_options

write_netlist $out_dir/dunedin_vxp.v
report_choices > $out_dir/choices.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 5000 -format end > $out_dir/worst_endpoints.rpt

# Worst path of each register group, bits and cell tags aside
set channel [open $out_dir/worst_endpoints.rpt]
set groups {}
while {[gets $channel line] >= 0} {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> endpoint slack startpoint]} continue
  set group [regsub -all {\[[0-9]+\]|\$_[A-Z0-9_]+|/[A-Z]+$} "$startpoint $endpoint" {}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list $startpoint $endpoint]
  }
}
close $channel

file delete $out_dir/worst_paths.rpt
foreach group [lrange [dict keys $groups] 0 9] {
  lassign [dict get $groups $group] startpoint endpoint
  report_checks -from $startpoint -to $endpoint >> $out_dir/worst_paths.rpt
}

report_check_types > $out_dir/electrical.rpt

set counts [dict create total 0 macros 0 buffers 0 inverters 0 ties 0 registers 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
  if {[string match TIE* $master]} { dict incr counts ties }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} { dict incr counts registers }
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
}

set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set logic [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out_dir/cell_counts.rpt w]
puts $report [format "%-28s %8s" "RELEASE_LANES" $release_lanes]
puts $report [format "%-28s %8d" "instances" [dict get $counts total]]
puts $report [format "%-28s %8d" "macros" [dict get $counts macros]]
puts $report [format "%-28s %8d" "standard cells" $standard]
puts $report [format "%-28s %8d" "buffers" [dict get $counts buffers]]
puts $report [format "%-28s %8d" "inverters" [dict get $counts inverters]]
puts $report [format "%-28s %8d" "tie cells" [dict get $counts ties]]
puts $report [format "%-28s %8d" "cells without buffers, ties" $logic]
puts $report [format "%-28s %8d" "flip-flops" [dict get $counts registers]]
puts $report [format "%-28s %8d" "SLVT cells" [dict get $counts slvt]]
puts $report [format "%-28s %7.1f%%" "SLVT share of cells" [expr {100.0 * [dict get $counts slvt] / $standard}]]
puts $report [format "%-28s %8.1f" "standard cell area um2" $cell_area]
puts $report [format "%-28s %8.1f" "macro area um2" $macro_area]
close $report
