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
# Slow corner (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------
proc read_timing_views {} {
  global lib_dir
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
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

# Signals stay on M2 to M7, because M8 and M9 belong to the chip grid.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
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

proc stage_start {} {
  read_physical_views
  read_timing_views
}

proc write_stage {name} {
  global results design
  write_db  $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
  file copy -force $results/$name.v $results/$design.v
}
