# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical_views
read_scene_libraries {SS FF}
read_db $results/4_route.odb
set_layers
source $platform/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The last sign-off run's parasitics are taken where they exist, one file per
# corner, else the routed database is extracted here.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  set spef_files [dict create SS $spef_dir/SS.spef FF $spef_dir/FF.spef]
  set spef_source "sign-off parasitics in $spef_dir"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/4_route.spef
  set spef_files [dict create SS $results/4_route.spef FF $results/4_route.spef]
  set spef_source "own extraction"
}
dict for {corner file} $spef_files {
  read_spef -name $corner $file
}

# ----------------------------------------------------------------------------
# Sign-off modes
# ----------------------------------------------------------------------------
# The ECO times what sign-off times: modes func and shift, each at SS and FF.
# The flow constraints lack the tester budgets of the functional ports in
# shift, which left the time-of-day inputs short of hold there.
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $::env(MODE_SDCS) {
  lappend scenes ${mode}_SS ${mode}_FF
}
define_mode_scenes $::env(MODE_SDCS) {SS FF}

# ----------------------------------------------------------------------------
# Misses before
# ----------------------------------------------------------------------------
# Worst setup and hold slack where negative, and the count of slew,
# capacitance and fanout misses
proc count_misses {} {
  set counts [dict create]
  foreach {kind side} {setup -max hold -min} {
    set text ""
    tee -variable text -quiet [list report_worst_slack $side]
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    dict set counts $kind [expr {$slack < 0 ? $slack : 0}]
  }
  set text ""
  tee -variable text -quiet {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  dict set counts limits [regexp -all {VIOLATED} $text]
  return $counts
}

set before [count_misses]
puts "ECO parasitics: $spef_source"
puts "ECO worst slack and limit misses before: $before"

# ----------------------------------------------------------------------------
# Repair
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

set changed 0
if {[dict get $before setup] < 0 || [dict get $before hold] < 0 || [dict get $before limits] > 0} {
  set old_state [instance_state]
  set old_pins  [net_pins]

  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  if {[dict get $before limits] > 0} {
    repair_design
  }
  if {[dict get $before setup] < 0} {
    repair_timing -setup
  }
  if {[dict get $before hold] < 0} {
    set repair_options [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
    repair_timing -hold -hold_margin 2 {*}$repair_options
  }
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
  set changed [dict size $touched_nets]
  puts "ECO nets routed again: $changed"

  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/5_eco_drc.rpt \
    -verbose 1
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}

write_stage 5_eco

# ----------------------------------------------------------------------------
# Misses after
# ----------------------------------------------------------------------------
if {$changed > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_eco.spef
  foreach corner {SS FF} {
    read_spef -name $corner $results/5_eco.spef
  }
}
puts "ECO worst slack and limit misses after: [count_misses]"
report_stage 5_eco $scenes
