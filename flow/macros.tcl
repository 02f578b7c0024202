# ============================================================================
# macros.tcl
# SRAM placement along the data flow, halos and channels
# ============================================================================

# Sourced by floorplan.tcl, which sets the outline variables used here.

set macro_halo_x  2.16
set macro_halo_y  1.08
set bank_channel  5.4
set tapless_depth 14.0

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------
proc find_macros {master_name name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Bank k holds the three macros whose name carries the bank number k.
proc find_bank {bank} {
  set members {}
  foreach inst [find_macros fakeram_256x128 {u_buffer}] {
    if {[regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number] && $number == $bank} {
      lappend members $inst
    }
  }
  if {[llength $members] != 3} {
    error "bank $bank has [llength $members] macros, not 3"
  }
  return $members
}

proc find_one {master_name name_pattern} {
  set members [find_macros $master_name $name_pattern]
  if {[llength $members] != 1} {
    error "$master_name matching $name_pattern: [llength $members] instances, not 1"
  }
  return [lindex $members 0]
}

# ----------------------------------------------------------------------------
# Placement grid
# ----------------------------------------------------------------------------
proc snap_x {x direction} {
  global core_west site_width
  set steps [expr {($x - $core_west) / $site_width}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$core_west + $steps * $site_width}]
}

proc snap_y {y direction} {
  global core_south row_height
  set steps [expr {($y - $core_south) / $row_height}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$core_south + $steps * $row_height}]
}

# The placer moves each macro by less than a track pitch, so that its pins
# lie on their tracks.
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Macros of a row stand side by side at a pitch on the site grid, with a
# channel of at least bank_channel between them.
proc row_pitch {inst} {
  global bank_channel site_width
  return [expr {ceil(([macro_width $inst] + $bank_channel) / $site_width - 1e-6) * $site_width}]
}

proc place_row {members x y orientation} {
  foreach inst $members {
    place_fixed $inst $x $y $orientation
    set x [expr {$x + [row_pitch $inst]}]
  }
}

proc row_width {members} {
  set last [lindex $members end]
  return [expr {([llength $members] - 1) * [row_pitch $last] + [macro_width $last]}]
}

# ----------------------------------------------------------------------------
# Placement by tile
# ----------------------------------------------------------------------------
# A fakeram has every pin on its left edge, with clock, address and enables at
# the top: R0 faces the pins west with the clock up, R180 faces them east with
# the clock down, MY faces them east with the clock up.
set bank0     [find_bank 0]
set bank1     [find_bank 1]
set bank2     [find_bank 2]
set receive   [find_one fakeram_256x64 {u_reorder}]
set release   [find_one fakeram_256x64 {u_release_time}]
set templates [find_one fakeram_256x128 {u_repack}]

# Space kept free of macros around the elbow for the egress logic
set elbow_clearance [expr {0.17 * $height}]

# southwest: receive context beside the ingress logic, bank 0 short of the elbow
place_fixed $receive [snap_x [expr {$core_west + 0.15 * $height}] down] $core_south MY
set bank0_x [snap_x [expr {$notch_x - $elbow_clearance - [row_width $bank0]}] down]
place_row $bank0 $bank0_x $core_south R0

# northwest: bank 1 in the corner, release context on the north edge
set bank1_y [snap_y [expr {$core_north - [macro_height [lindex $bank1 0]]}] down]
place_row $bank1 $core_west $bank1_y R180
set release_y [snap_y [expr {$core_north - [macro_height $release]}] down]
place_fixed $release [snap_x [expr {$core_west + [row_width $bank1] + 0.22 * $height}] down] $release_y R180

# southeast: templates beside the elbow, bank 2 at the east end
place_fixed $templates [snap_x [expr {$elbow_x + $elbow_clearance}] down] $core_south R0
set bank2_x [snap_x [expr {$core_east - [row_width $bank2]}] down]
place_row $bank2 $bank2_x $core_south R0

# ----------------------------------------------------------------------------
# Channels and short rows
# ----------------------------------------------------------------------------
# Rows narrower or lower than the tap reach beside a macro get no tap, so every
# such gap, to the core edge or to the next macro, is closed to cells.
proc inside_core {x y} {
  global core_west core_south core_east core_north notch_x notch_y
  if {$x <= $core_west || $x >= $core_east || $y <= $core_south || $y >= $core_north} {
    return 0
  }
  return [expr {$x < $notch_x || $y < $notch_y}]
}

proc inside_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Depth of free core beside one side of a macro, probed at both ends and the middle.
proc free_depth {inst side limit} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  switch $side {
    west  { set probes [list [list $x0 $y0] [list $x0 [expr {($y0 + $y1) / 2}]] [list $x0 $y1]]; set step {-1 0} }
    east  { set probes [list [list $x1 $y0] [list $x1 [expr {($y0 + $y1) / 2}]] [list $x1 $y1]]; set step {1 0} }
    south { set probes [list [list $x0 $y0] [list [expr {($x0 + $x1) / 2}] $y0] [list $x1 $y0]]; set step {0 -1} }
    north { set probes [list [list $x0 $y1] [list [expr {($x0 + $x1) / 2}] $y1] [list $x1 $y1]]; set step {0 1} }
  }
  set depth $limit
  foreach probe $probes {
    lassign $probe px py
    # Probes at a corner sit just inside the side, so the corner itself is not read.
    if {[lindex $step 0] != 0} {
      set py [expr {$py == $y0 ? $py + 0.01 : ($py == $y1 ? $py - 0.01 : $py)}]
    } else {
      set px [expr {$px == $x0 ? $px + 0.01 : ($px == $x1 ? $px - 0.01 : $px)}]
    }
    for {set distance 0.01} {$distance < $depth} {set distance [expr {$distance + 0.05}]} {
      set x [expr {$px + [lindex $step 0] * $distance}]
      set y [expr {$py + [lindex $step 1] * $distance}]
      if {![inside_core $x $y] || [inside_macro $x $y]} {
        set depth $distance
        break
      }
    }
  }
  return $depth
}

set macros [concat $bank0 $bank1 $bank2 [list $receive $release $templates]]
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Rows under a closed gap are removed too, so that no tap or end cap lands there.
proc cut_rows_under {region} {
  set block [ord::get_db_block]
  set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign $region x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    set left   [$box xMin]
    set right  [$box xMax]
    set bottom [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $left) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $bottom $orient HORIZONTAL $left_sites $pitch
    }
    set right_start [expr {$left + int(ceil(double($x1 - $left) / $pitch)) * $pitch}]
    set right_sites [expr {($right - $right_start) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $bottom $orient HORIZONTAL $right_sites $pitch
    }
  }
}

# The strips above and below a macro also cover the narrow gaps at its sides,
# so that no pocket of rows is left at the corners.
set channel_blockages {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set gaps [dict create]
  foreach side {west east south north} {
    set depth [free_depth $inst $side $tapless_depth]
    dict set gaps $side [expr {$depth < $tapless_depth ? $depth : 0.0}]
  }
  set left  [expr {$x0 - [dict get $gaps west]}]
  set right [expr {$x1 + [dict get $gaps east]}]
  set regions {}
  if {[dict get $gaps west] >= 0.05} {
    lappend regions [list $left $y0 $x0 $y1]
  }
  if {[dict get $gaps east] >= 0.05} {
    lappend regions [list $x1 $y0 $right $y1]
  }
  if {[dict get $gaps south] >= 0.05} {
    lappend regions [list $left [expr {$y0 - [dict get $gaps south]}] $right $y0]
  }
  if {[dict get $gaps north] >= 0.05} {
    lappend regions [list $left $y1 $right [expr {$y1 + [dict get $gaps north]}]]
  }
  foreach region $regions {
    lappend channel_blockages [create_blockage -region $region]
    cut_rows_under $region
  }
}
puts "Macro channels and short rows closed to cells: [llength $channel_blockages]"
