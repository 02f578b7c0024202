# ============================================================================
# checks.tcl
# Constraint, macro and supply checks that stop the flow
# ============================================================================

set block    [ord::get_db_block]
set dbu      [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc_messages [read [set channel [open $sdc_log]]]
close $channel
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

set setup_report ""
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_report -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints, first: [lrange [split [string trim $setup_report] "\n"] 1 5]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is fixed, upright, with its M4 pins on M4 tracks, wholly inside
# the core L and clear of the others.
set core_box  [$block getCoreArea]
set die_box   [$block getDieArea]
set m4_tracks [dict create]
foreach track [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] {
  dict set m4_tracks $track 1
}

proc point_in_core {x y} {
  global core_box die_box margin_dbu
  set elbow_x [expr {([$die_box xMin] + [$die_box xMax]) / 2 - $margin_dbu}]
  set elbow_y [expr {([$die_box yMin] + [$die_box yMax]) / 2 - $margin_dbu}]
  if {$x < [$core_box xMin] || $x > [$core_box xMax] || $y < [$core_box yMin] || $y > [$core_box yMax]} {
    return 0
  }
  return [expr {$x <= $elbow_x || $y <= $elbow_y}]
}
set margin_dbu [expr {[$core_box xMin] - [$die_box xMin]}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro $name is turned ([$inst getOrient])"
  }
  set clock_pin [[$inst findITerm clk] getBBox]
  if {![dict exists $m4_tracks [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]} {
    lappend failures "macro $name has its pins off the M4 tracks"
  }
  foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
                       [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]] {
    if {![point_in_core {*}$corner]} {
      lappend failures "macro $name reaches outside the core L"
      break
    }
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "$unconnected supply pins unconnected in all"
}

# Before legalization the cells do not sit on their rails yet, so the grid is
# then checked as at the floorplan.
if {![info exists grid_check_options]} {
  set grid_check_options {}
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_check_options} message]} {
    lappend failures "grid of $net_name is not connected: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  error "[llength $failures] flow checks failed"
}
puts "Flow checks passed: constraints, macros, supplies"
