# ============================================================================
# handoff_check_lef.tcl
# Abstract LEF read back against the netlist and DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set def      $::env(CHECK_DEF)
set lef      [expr {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""
                    ? $::env(CHECK_LEF) : "$handoff/dunedin_vxp.lef"}]
set netlist  $handoff/dunedin_vxp.v
set work_dir $::env(CHECK_DIR)

set failures 0
proc fail {reason} {
  global failures
  puts "handoff_check_lef FAIL  $reason"
  incr failures
}

foreach file [list $lef $netlist $def] {
  if {![file readable $file]} {
    puts "handoff_check_lef FAIL  $file is missing"
    exit 1
  }
}
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Views and the top netlist
# ----------------------------------------------------------------------------
foreach name {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$name.lef
}
read_lef $lef

source [file join [file dirname [info script]] handoff_check_top.tcl]
set top_netlist $work_dir/dunedin_vxp_top.v
write_top_netlist $netlist $top_netlist
read_verilog $top_netlist
if {[catch {link_design dunedin_vxp_top} message]} {
  puts "handoff_check_lef FAIL  the top netlist does not link to the abstract: $message"
  exit 1
}

set db     [ord::get_db]
set micron [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set master [$db findMaster dunedin_vxp]
if {$master eq "NULL"} {
  puts "handoff_check_lef FAIL  no macro dunedin_vxp in [file tail $lef]"
  exit 1
}

# ----------------------------------------------------------------------------
# Die and pins of the DEF
# ----------------------------------------------------------------------------
# Only the header and the PINS section are read, because the routed DEF is
# too large to load just for its pins.
set die_line [exec grep -m1 {^DIEAREA} $def]
set def_units [lindex [exec grep -m1 {^UNITS DISTANCE MICRONS} $def] 3]
set die {}
foreach {x y} [regexp -all -inline {\-?\d+} $die_line] {
  lappend die [expr {$x / double($def_units)}] [expr {$y / double($def_units)}]
}
if {[llength $die] == 4} {
  lassign $die xl yl xh yh
  set die [list $xl $yl $xl $yh $xh $yh $xh $yl]
}

proc place_box {box x y orient} {
  set corners {}
  foreach {dx dy} [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] {
    switch $orient {
      N  { lappend corners [expr {$x + $dx}] [expr {$y + $dy}] }
      S  { lappend corners [expr {$x - $dx}] [expr {$y - $dy}] }
      W  { lappend corners [expr {$x - $dy}] [expr {$y + $dx}] }
      E  { lappend corners [expr {$x + $dy}] [expr {$y - $dx}] }
      FN { lappend corners [expr {$x - $dx}] [expr {$y + $dy}] }
      FS { lappend corners [expr {$x + $dx}] [expr {$y - $dy}] }
      FW { lappend corners [expr {$x + $dy}] [expr {$y + $dx}] }
      FE { lappend corners [expr {$x - $dy}] [expr {$y - $dx}] }
    }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

set def_pins [dict create]
set pins_text [exec sed -n {/^PINS /,/^END PINS/p;/^END PINS/q} $def]
foreach entry [split [string map {"\n" " "} $pins_text] ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
    continue
  }
  if {![regexp {\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orient]} {
    continue
  }
  foreach {-> layer x1 y1 x2 y2} [regexp -all -inline \
      {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry] {
    set box [place_box [list $x1 $y1 $x2 $y2] $x $y $orient]
    dict lappend def_pins $name [list $layer {*}[lmap value $box { expr {$value / double($def_units)} }]]
  }
}

# ----------------------------------------------------------------------------
# Edges of the die
# ----------------------------------------------------------------------------
# An edge is named by its side and position, such as west x=0, and a pin
# belongs to the nearest edge that it lies along.
set edges {}
set count [expr {[llength $die] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  lassign [lrange $die [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
  lassign [lrange $die [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
  lappend edges [list $x1 $y1 $x2 $y2]
}

proc point_inside {x y polygon} {
  set inside 0
  set count [expr {[llength $polygon] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {(($yi > $y) != ($yj > $y)) && ($x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc nearest_edge {box} {
  global edges die
  lassign $box xl yl xh yh
  set best ""
  set best_gap 1e9
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    if {$x1 == $x2} {
      if {$yh < min($y1, $y2) || $yl > max($y1, $y2)} continue
      set gap [expr {($xl <= $x1 && $x1 <= $xh) ? 0.0 : min(abs($xl - $x1), abs($xh - $x1))}]
      set x_mid [expr {$x1 + 0.001}]
      set side [expr {[point_inside $x_mid [expr {($y1 + $y2) / 2.0}] $die] ? "west" : "east"}]
      set name "$side x=[format %g $x1]"
    } else {
      if {$xh < min($x1, $x2) || $xl > max($x1, $x2)} continue
      set gap [expr {($yl <= $y1 && $y1 <= $yh) ? 0.0 : min(abs($yl - $y1), abs($yh - $y1))}]
      set y_mid [expr {$y1 + 0.001}]
      set side [expr {[point_inside [expr {($x1 + $x2) / 2.0}] $y_mid $die] ? "south" : "north"}]
      set name "$side y=[format %g $y1]"
    }
    if {$gap < $best_gap} {
      set best $name
      set best_gap $gap
      set best_edge $edge
    }
  }
  return [list $best $best_gap $best_edge]
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set xs [lmap {x y} $die { set x }]
set ys [lmap {x y} $die { set y }]
set die_width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set width  [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
puts [format "size         %.3f x %.3f um, die bounding box %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail "macro size differs from the die's bounding box"
}

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing {}
foreach port $ports {
  if {[$master findMTerm $port] eq "NULL"} {
    lappend missing $port
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
puts "ports        [llength $ports] in the netlist, [llength $missing] without a pin, [llength $extra] pins not in the netlist"
if {[llength $missing] > 0} {
  fail "no pin for [llength $missing] ports: [lrange $missing 0 9]"
}
if {[llength $extra] > 0} {
  fail "[llength $extra] signal pins not in the netlist: [lrange $extra 0 9]"
}

# ----------------------------------------------------------------------------
# Pin shapes against the DEF
# ----------------------------------------------------------------------------
set mismatched {}
set compared 0
set edge_count [dict create]
set off_edge {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $def_pins $name]} {
    lappend mismatched "$name (not in the DEF)"
    continue
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
  set def_shapes [dict get $def_pins $name]
  set same [expr {[llength $lef_shapes] == [llength $def_shapes]}]
  foreach lef_shape [lsort $lef_shapes] def_shape [lsort $def_shapes] {
    if {!$same} break
    if {[lindex $lef_shape 0] ne [lindex $def_shape 0]} {
      set same 0
      break
    }
    foreach a [lrange $lef_shape 1 end] b [lrange $def_shape 1 end] {
      if {abs($a - $b) > 0.0005} {
        set same 0
      }
    }
  }
  lassign [nearest_edge [lrange [lindex $lef_shapes 0] 1 end]] lef_edge lef_gap lef_line
  lassign [nearest_edge [lrange [lindex $def_shapes 0] 1 end]] def_edge def_gap
  if {!$same || $lef_edge ne $def_edge} {
    lappend mismatched "$name (LEF [lindex $lef_shapes 0] on $lef_edge, DEF [lindex $def_shapes 0] on $def_edge)"
    continue
  }
  incr compared
  set key "$lef_edge [lindex $lef_shapes 0 0]"
  dict incr edge_count $key
  if {$lef_gap > 0.0005} {
    lappend off_edge [list $lef_gap $name $lef_edge [lindex $lef_shapes 0] $lef_line]
  }
}
puts "pins         $compared signal pins as in the DEF, [llength $mismatched] differing"
puts "Pins by edge and layer:"
foreach key [lsort [dict keys $edge_count]] {
  puts [format "  %-22s %5d" $key [dict get $edge_count $key]]
}
if {[llength $mismatched] > 0} {
  fail "[llength $mismatched] pins differ from the DEF in layer, shape or edge: [lrange $mismatched 0 4]"
}

# A pin short of its edge is the DEF's own placement, so it is reported here
# and fails only below, where its strip to the edge is obstructed.
if {[llength $off_edge] > 0} {
  set worst [lindex [lsort -real -decreasing -index 0 $off_edge] 0]
  puts [format "WARNING      %d pins end short of their die edge, up to %.3f um (%s on %s), as in the DEF" \
          [llength $off_edge] {*}[lrange $worst 0 2]]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The box is cut at every x and y of the die, so that each piece lies wholly
# inside or outside the outline, and the pieces outside are summed.
proc area_outside_die {box} {
  global die
  lassign $box xl yl xh yh
  set xs [lsort -real -unique [concat $xl $xh [lmap {x y} $die { expr {$x > $xl && $x < $xh ? $x : [continue]} }]]]
  set ys [lsort -real -unique [concat $yl $yh [lmap {x y} $die { expr {$y > $yl && $y < $yh ? $y : [continue]} }]]]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      if {![point_inside [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $die]} {
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
  return $area
}

set obstruction_layers [dict create]
set obstruction_boxes [dict create]
set outside {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  set name [$layer getName]
  dict incr obstruction_layers $name
  set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $micron} }]
  dict lappend obstruction_boxes $name $shape
  set area [area_outside_die $shape]
  if {$area > 1e-6} {
    lappend outside [list $area $name {*}$shape]
  }
}

# Strips between pins and their edges
set blocked {}
foreach entry $off_edge {
  lassign $entry gap name edge shape line
  lassign $shape layer xl yl xh yh
  lassign $line x1 y1 x2 y2
  if {$x1 == $x2 && $xh <= $x1} {
    lassign [list $xh $yl $x1 $yh] sxl syl sxh syh
  } elseif {$x1 == $x2} {
    lassign [list $x1 $yl $xl $yh] sxl syl sxh syh
  } elseif {$yh <= $y1} {
    lassign [list $xl $yh $xh $y1] sxl syl sxh syh
  } else {
    lassign [list $xl $y1 $xh $yl] sxl syl sxh syh
  }
  if {![dict exists $obstruction_boxes $layer]} continue
  foreach box [dict get $obstruction_boxes $layer] {
    lassign $box bxl byl bxh byh
    if {min($sxh, $bxh) - max($sxl, $bxl) > 0.0005 && min($syh, $byh) - max($syl, $byl) > 0.0005} {
      lappend blocked "$name ($layer on $edge)"
      break
    }
  }
}
set routing {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend routing [$layer getName]
  }
}
set unblocked [lmap layer $routing { expr {[dict exists $obstruction_layers $layer] ? [continue] : $layer} }]
puts "obstructions [llength [$master getObstructions]] shapes on [dict size $obstruction_layers] layers"
if {[dict size $obstruction_layers] == 0} {
  fail "the abstract has no obstructions"
} elseif {[llength $unblocked] > 0} {
  fail "no obstruction on the block's routing layers $unblocked"
}
puts "obstructions [llength $outside] shapes reach outside the die outline, [llength $blocked] of [llength $off_edge] pins short of their edge are cut off from it"

# Only the band between the die edges and the pins short of them may be left
# open, so a layer whose obstruction was lost from inside the die is caught.
set die_area 0.0
foreach edge $edges {
  lassign $edge x1 y1 x2 y2
  set die_area [expr {$die_area + ($x1 * $y2 - $x2 * $y1) / 2.0}]
}
set die_area [expr {abs($die_area)}]
set band_gap [dict create]
foreach entry $off_edge {
  lassign $entry gap name edge shape line
  if {![dict exists $band_gap $line] || [dict get $band_gap $line] < $gap} {
    dict set band_gap $line $gap
  }
}
set band_area 0.0
dict for {line gap} $band_gap {
  lassign $line x1 y1 x2 y2
  set band_area [expr {$band_area + (abs($x2 - $x1) + abs($y2 - $y1)) * $gap}]
}
set open_layers {}
foreach layer $routing {
  if {![dict exists $obstruction_boxes $layer]} continue
  set covered 0.0
  foreach box [dict get $obstruction_boxes $layer] {
    lassign $box xl yl xh yh
    set covered [expr {$covered + ($xh - $xl) * ($yh - $yl) - [area_outside_die $box]}]
  }
  if {$die_area - $covered > $band_area + 0.001} {
    lappend open_layers [format "%s %.2f um2" $layer [expr {$die_area - $covered}]]
  }
}
if {[llength $open_layers] > 0} {
  fail [format "obstructions leave more of the die open than the %.2f um2 band before short pins: %s" \
          $band_area [join $open_layers ", "]]
}
if {[llength $outside] > 0} {
  set worst [lindex [lsort -real -decreasing -index 0 $outside] 0]
  fail [format "%d obstruction shapes reach outside the die outline (into the notch), up to %.2f um2 (%s %g %g %g %g)" \
          [llength $outside] {*}$worst]
}
if {[llength $blocked] > 0} {
  fail "[llength $blocked] pins short of their die edge have their strip to it obstructed: [join [lrange $blocked 0 4] ", "]"
}

if {$failures > 0} {
  puts "handoff_check_lef FAIL  $failures checks failed on [file tail $lef]"
  exit 1
}
puts "handoff_check_lef PASS  [file tail $lef]: [llength $ports] ports, pins as in [file tail $def], [format %.2f $width] x [format %.2f $height] um"
