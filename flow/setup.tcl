# ============================================================================
# setup.tcl
# Kit views, corner and shared settings of every stage
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
set design    dunedin_vxp

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------
# SS is 0.63 V and 100 C, FF 0.77 V and 0 C. A stage that repairs hold loads
# SS and FF together; one corner alone is read without a corner name. The SRAMs
# have one typical view, which stands in at every corner.
proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
  return $files
}

proc read_timing_views {{corners SS}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [corner_libraries $corner] {
      read_liberty {*}$scope $file
    }
  }
}

# Sign-off's modes and corners as scenes. The libraries of every corner are
# read without corner names, and each scene takes its own. Parasitics must
# have been read under the corner's name. A mode gets its scenes before its
# constraints, so that the port budgets find the tree of that mode.
proc read_scene_libraries {corners} {
  set done [dict create]
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      if {![dict exists $done $file]} {
        read_liberty $file
        dict set done $file 1
      }
    }
  }
}

proc define_mode_scenes {modes corners} {
  foreach {mode sdc} $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
    }
    read_sdc -mode $mode $sdc
  }
}

# ----------------------------------------------------------------------------
# Constraints, wires and cell choice
# ----------------------------------------------------------------------------
# The messages of reading the SDC are kept, so that a constraint that matches
# nothing can stop the flow.
proc read_constraints {} {
  global platform reports sdc_log
  set sdc_log $reports/[file rootname [file tail [info script]]]_sdc.log
  log_begin $sdc_log
  read_sdc $::env(SDC_FILE)
  log_end
  source $platform/setRC.tcl

  # Clock wires are planned on M5 and above, so the tree is estimated there
  set_wire_rc -clock -layer M5

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DFFASR* ICG* DHL* DLL*}
}

# Signals stay on M2 to M7, because M8 and M9 belong to the chip grid. Clock
# trunks take M6 and M7, whose 12 ohm/um beat the 19 of M5 and took about
# 20 ps off the insertion delay at SS.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# ----------------------------------------------------------------------------
# Changes on a routed database
# ----------------------------------------------------------------------------
# Standing cells are locked, so that only new and resized cells move, and the
# nets whose pins changed or moved are routed again.
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ids {}
    foreach iterm [$net getITerms] {
      lappend ids [$iterm getId]
    }
    dict set pins [$net getId] [lsort -integer $ids]
  }
  return $pins
}

proc begin_routed_changes {} {
  set standing [list [instance_state] [net_pins]]
  remove_fillers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  return $standing
}

proc end_routed_changes {standing drc_report} {
  set block [ord::get_db_block]
  lassign $standing old_state old_pins
  detailed_placement

  set touched_nets [dict create]
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $old_state $id] || [dict get $old_state $id] ne $now} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched_nets [[$iterm getNet] getId] 1
        }
      }
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  dict for {id ids} [net_pins] {
    if {![dict exists $old_pins $id] || [dict get $old_pins $id] ne $ids} {
      dict set touched_nets $id 1
    }
  }
  foreach id [dict keys $touched_nets] {
    set net [odb::dbNet_getNet $block $id]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $drc_report \
    -verbose 1
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  return [dict size $touched_nets]
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# Every rising-edge flop has a scan twin of the same drive with only QN.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc stage_start {{corners SS}} {
  read_physical_views
  read_timing_views $corners
}

proc write_stage {name} {
  global results design
  write_db  $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
  file copy -force $results/$name.v $results/$design.v
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Slack is given for each corner that the stage loaded, setup and hold, and
# the worst paths of both kinds follow.
proc report_stage {name corners} {
  global reports
  set timing $reports/${name}_timing.rpt
  report_design_area > $reports/${name}_area.rpt
  report_cell_usage  > $reports/${name}_cells.rpt
  tee -file $timing -quiet {report_tns}
  tee -file $timing -append -quiet {report_tns -min}
  foreach corner $corners {
    tee -file $timing -append -quiet [list report_check_types -scenes $corner \
      -max_delay -min_delay -max_slew -max_capacitance -max_fanout]
  }
  report_checks -path_delay max -group_path_count 5 -fields {net fanout slew cap} > $reports/${name}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {net fanout slew cap} >> $reports/${name}_paths.rpt
  report_clock_skew       > $reports/${name}_skew.rpt
  report_clock_skew -hold >> $reports/${name}_skew.rpt
  report_clock_latency    >> $reports/${name}_skew.rpt
}
