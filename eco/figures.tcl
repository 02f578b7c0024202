# ============================================================================
# figures.tcl
# Slack, cell changes and route markers of the ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Worst slack of each scene
# ----------------------------------------------------------------------------
# The worst over all path groups, set_max_delay paths among them
proc scene_slack {scene check} {
  set text ""
  tee -variable text -quiet [list report_check_types -scenes $scene $check]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc report_scene_slacks {label} {
  foreach {mode sdc} $::env(MODE_SDCS) {
    foreach corner {SS FF} {
      set scene ${mode}_$corner
      puts [format "ECO slack %-8s %-9s setup %8.2f ps  hold %7.2f ps" $label $scene \
        [scene_slack $scene -max_delay] [scene_slack $scene -min_delay]]
    }
  }
}

# ----------------------------------------------------------------------------
# Cell changes
# ----------------------------------------------------------------------------
# Cells by name, fillers aside, since the routed changes take them all out
# and put them back
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set state [$inst getName] [list $master {*}[$inst getLocation]]
    }
  }
  return $state
}

proc report_cell_changes {label before after} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set lines {}
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      lappend lines "added   $name [lindex $now 0]"
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict incr counts resized
      lappend lines "resized $name [lindex $was 0] [lindex $now 0]"
    } elseif {$was ne $now} {
      dict incr counts moved
      lappend lines "moved   $name"
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      lappend lines "removed $name [lindex $was 0]"
    }
  }
  puts "ECO cells $label: $counts"
  return $lines
}

# ----------------------------------------------------------------------------
# Route markers
# ----------------------------------------------------------------------------
proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  return $markers
}
