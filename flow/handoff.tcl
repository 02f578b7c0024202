# ============================================================================
# handoff.tcl
# Abstract, constraints, parasitics and timing views of the block
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set view    $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set modes   $::env(MODE_SDCS)
set corner  [expr {[dict exists $modes $view] ? "SS" : $view}]
set rc_dir  $::env(HANDOFF_SPEF_DIR)
stage_start $corner
read_db $results/6_final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The port budgets follow the built tree, so each mode is read over the SS
# parasitics, and its SDC is written with the tree propagated.
if {[dict exists $modes $view]} {
  read_spef $rc_dir/SS.spef
  read_sdc [dict get $modes $view]
  set_propagated_clock [all_clocks]
  write_sdc $handoff/dunedin_vxp_$view.sdc
}

# The timing views are written from a copy of func without driving cells,
# because the model would count the clock port's driver into every arc.
set views_sdc $handoff/dunedin_vxp_views.sdc
if {$view eq "func"} {
  set source [open $handoff/dunedin_vxp_func.sdc]
  set target [open $views_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The writer obstructs the bounding box on every layer, notch included, so its
# obstructions are cut back to the L here. A notch pin stands back from the
# die edge, and the strip in front of it is left free on its layer for a wire
# from the notch. The strip is widened on both sides by the spacing to wide
# metal, because the router takes the obstruction as wide metal. The outline
# is not given as an OVERLAP obstruction, because the tech LEF of the platform
# has no OVERLAP layer and the reader drops such shapes with an error.
proc subtract_box {boxes hole} {
  lassign $hole hxl hyl hxh hyh
  set result {}
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$hxl >= $xh || $hxh <= $xl || $hyl >= $yh || $hyh <= $yl} {
      lappend result $box
      continue
    }
    set cxl [expr {max($xl, $hxl)}]
    set cxh [expr {min($xh, $hxh)}]
    set cyl [expr {max($yl, $hyl)}]
    set cyh [expr {min($yh, $hyh)}]
    if {$hxl <= $xl || $hxh >= $xh} {
      set pieces [list [list $xl $yl $cxl $yh] [list $cxh $yl $xh $yh] \
                       [list $cxl $yl $cxh $cyl] [list $cxl $cyh $cxh $yh]]
    } else {
      set pieces [list [list $xl $yl $xh $cyl] [list $xl $cyh $xh $yh] \
                       [list $xl $cyl $cxl $cyh] [list $cxh $cyl $xh $cyh]]
    }
    foreach piece $pieces {
      lassign $piece pxl pyl pxh pyh
      if {$pxh > $pxl && $pyh > $pyl} {
        lappend result $piece
      }
    }
  }
  return $result
}

if {$view eq "func"} {
  set lef_file $handoff/dunedin_vxp.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # L and elbow in database units
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die   [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
      set elbow_x $x
      set elbow_y $y
    }
  }
  set outline [list [list [$die xMin] [$die yMin] [$die xMax] $elbow_y] \
                    [list [$die xMin] $elbow_y $elbow_x [$die yMax]]]

  # Strips in front of the notch pins
  set strips [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing $units $units]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
        if {$yl >= $elbow_y && $xh <= $elbow_x && $xh > $elbow_x - $units && $xh - $xl > $yh - $yl} {
          dict lappend strips [$layer getName] [list $xh [expr {$yl - $spacing}] $elbow_x [expr {$yh + $spacing}]]
        } elseif {$xl >= $elbow_x && $yh <= $elbow_y && $yh > $elbow_y - $units && $yh - $yl > $xh - $xl} {
          dict lappend strips [$layer getName] [list [expr {$xl - $spacing}] $yh [expr {$xh + $spacing}] $elbow_y]
        }
      }
    }
  }

  # OBS section rewritten, pins kept as written
  set source [open $lef_file]
  set text [read $source]
  close $source
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "no OBS section in $lef_file"
  }
  set old_obstructions [string range $text {*}$span]
  set bounding_box [format "RECT  %g %g %g %g ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                      { expr {$value / double($units)} }]]
  set obstructions "\n  OBS\n"
  foreach {-> layer rects} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)} $old_obstructions] {
    if {[string trim $rects] ne $bounding_box} {
      error "layer $layer is not obstructed over the bounding box alone: [string trim $rects]"
    }
    set boxes $outline
    if {[dict exists $strips $layer]} {
      foreach strip [dict get $strips $layer] {
        set boxes [subtract_box $boxes $strip]
      }
    }
    append obstructions "    LAYER $layer ;\n"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
      append obstructions [format "     RECT  %g %g %g %g ;\n" {*}[lmap value $box { expr {$value / double($units)} }]]
    }
  }
  append obstructions "  END\n"
  set target [open $lef_file w]
  puts -nonewline $target [string replace $text {*}$span $obstructions]
  close $target
  puts [format "Abstract: %d notch pin strips kept free on %s" \
          [llength [concat {*}[dict values $strips]]] [lsort [dict keys $strips]]]
}

# ----------------------------------------------------------------------------
# Parasitics and timing view of one corner
# ----------------------------------------------------------------------------
# The parasitics are OpenROAD's extraction of the final layout, as sign-off
# extracts it, not the router's, which reads 8% more capacitance and would
# make the views optimistic in hold.
if {![dict exists $modes $view]} {
  file copy -force $rc_dir/$corner.spef $handoff/dunedin_vxp_$corner.spef
  read_spef $handoff/dunedin_vxp_$corner.spef
  read_sdc $views_sdc
  write_timing_model -library_name dunedin_vxp_$corner $handoff/dunedin_vxp_$corner.lib
}
