# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block    [ord::get_db_block]
set dbu      [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set margin [um [expr {[$core xMin] - [$die xMin]}]]
set elbow_x [expr {$width / 2}]
set elbow_y [expr {$height / 2}]

# The database gives no corner list to Tcl, so the DEF statement is read. The
# die must be the L frozen with the RTL, corner for corner.
set frozen_die {0 0  0 228420  228420 228420  228420 114210  456840 114210  456840 0}
set channel [open $::env(CHECK_DEF)]
set def_text [read $channel]
close $channel
regexp {DIEAREA([^;]*);} $def_text -> die_statement
regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
set die_corners [regsub -all {[()]} [string trim $die_statement] {}]
set die_corners [regexp -all -inline {\S+} $die_corners]
set units [expr {$def_units / 1000.0}]
set outline_ok [expr {[llength $die_corners] == [llength $frozen_die]}]
foreach value $die_corners frozen $frozen_die {
  if {$outline_ok && abs($value / $units - $frozen) > 0.5} {
    set outline_ok 0
  }
}
verdict outline $outline_ok [format "%d corners, %.2f x %.2f um (frozen L 456.84 x 228.42 um, elbow 228.42, 114.21)" \
  [expr {[llength $die_corners] / 2}] $width $height]

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------
# A rectilinear outline shrunk by m loses m times its perimeter less 4 m^2.
set perimeter [expr {2 * ($width + $height)}]
set core_area [expr {0.75 * $width * $height - $margin * $perimeter + 4 * $margin * $margin}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization >= 0.45 && $utilization <= 0.62}] \
  [format "%.1f %% of %.0f um2 (cells, taps and macros; allowed 45 to 62 %%)" [expr {100 * $utilization}] $core_area]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $blockages {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep-outs [expr {[llength $blockages] > 0 && [llength $intruders] == 0}] \
  "[llength $blockages] closed channels, [llength $intruders] cells in them [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
  global elbow_x elbow_y width height
  set box [$bterm getBBox]
  set x [um [$box xCenter]]
  set y [um [$box yCenter]]
  if {[um [$box xMin]] < 0.01} {
    return [expr {$y < $elbow_y ? "west_south" : "west_north"}]
  }
  if {[um [$box yMin]] < 0.01} {
    return [expr {$x < $elbow_x ? "south_west" : "south_east"}]
  }
  if {abs([um [$box yMax]] - $height) < 0.01} {
    return north
  }
  if {abs([um [$box xMax]] - $width) < 0.01} {
    return east
  }
  set reach [expr {max($x - $elbow_x, $y - $elbow_y)}]
  # Pins on the inner edges stand back from the notch by up to 0.2 um.
  if {$elbow_x - [um [$box xMax]] >= 0 && $elbow_x - [um [$box xMax]] < 0.2 && $y >= $elbow_y} {
    return [list notch_upright $reach]
  }
  if {$elbow_y - [um [$box yMax]] >= 0 && $elbow_y - [um [$box yMax]] < 0.2 && $x >= $elbow_x} {
    return [list notch_level $reach]
  }
  return inside
}

set misplaced {}
set mac_edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [pin_side $bterm]
  switch -glob $name {
    fab_* - core_rst_n { set ok [expr {$side eq "west_south"}] }
    mac_* - core_clk {
      set ok [expr {[lindex $side 0] in {notch_upright notch_level} && [lindex $side 1] <= 60.0}]
      if {$name eq "core_clk"} {
        set ok [expr {$ok && [lindex $side 1] <= 3.0}]
      }
      dict set mac_edges [lindex $side 0] 1
    }
    tod_* - ptp_clk - ptp_rst_n { set ok [expr {$side eq "south_east"}] }
    scan_* { set ok [expr {$side eq "north"}] }
    VDD - VSS { set ok 1 }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
verdict pin-sides [expr {[llength $misplaced] == 0 && [dict size $mac_edges] == 2}] \
  "[llength $misplaced] ports off their edge [lrange $misplaced 0 2], MAC on [dict keys $mac_edges]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Upright, pin edge toward the logic of the tile, clock pin toward the elbow.
set expected_facing {
  bank0          west
  bank1          east
  bank2          west
  u_reorder      east
  u_release_time east
  u_repack       west
}
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box  [$inst getBBox]
  set facing [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend macro_faults "$name turned [$inst getOrient]"
  }
  set wanted ""
  foreach {group side} $expected_facing {
    if {[string match u_* $group] && [string match *$group* $name]} {
      set wanted $side
    }
  }
  if {[string match *u_buffer* $name] && [regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    set wanted [dict get $expected_facing bank$bank]
  }
  if {$wanted eq "" || $wanted ne $facing} {
    lappend macro_faults "$name faces $facing"
  }
  set clock_box [[$inst findITerm clk] getBBox]
  set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
  set macro_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($clock_y - $elbow_y) > abs($macro_y - $elbow_y)} {
    lappend macro_faults "$name has its clock away from the elbow"
  }
}
verdict macros [expr {$macro_count == 12 && [llength $macro_faults] == 0}] \
  "$macro_count macros, faults: [lrange $macro_faults 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from scan_in[i] through SI pins and lockup latches to
# a scan_out port; the clock domain comes from tracing each clock pin to its port.
proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_clk ptp_clk}} {
      set domain [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$domain ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      set domain [clock_domain [$input getNet]]
      if {$domain ne ""} {
        break
      }
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# Repair may have put buffers, inverters and their clock-cell variants into a
# scan connection, so the next link is searched through them and through the
# AND with scan_en at each chain's end.
proc next_link {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          return $iterm
        }
        set repeater [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
        set end_gate [string match scan_out_gate_* [[$iterm getInst] getName]]
        if {[$iterm isInputSignal] && ($repeater || $end_gate)} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $bterm
        }
      }
    }
    set frontier $further
  }
  return ""
}

set chain_faults {}
set lengths {}
set visited 0
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domain ""
  set latched 0
  set last ""
  while {1} {
    set link [next_link $net]
    if {$link eq ""} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    if {[catch {$link getInst}]} {
      break
    }
    set inst [$link getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set flop_domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain ne "" && $flop_domain ne $domain && !$latched} {
      lappend chain_faults "chain $chain changes domain at [$inst getName] without a lockup"
    }
    if {$domain ne "" && $flop_domain eq $domain && $latched} {
      lappend chain_faults "chain $chain has a lockup inside one domain at [$inst getName]"
    }
    set domain $flop_domain
    set latched 0
    set last $inst
    incr length
    incr visited
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000} {
      lappend chain_faults "chain $chain loops"
      break
    }
  }
  if {$last ne "" && [regexp {stage1} [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths_sorted [lsort -integer $lengths]
set balanced [expr {[llength $lengths] == 16 && [lindex $lengths_sorted end] - [lindex $lengths_sorted 0] <= 1}]
verdict scan-chains [expr {$balanced && [llength $chain_faults] == 0 && $visited == $scan_flops && $scan_flops > 0}] \
  "[llength $lengths] chains, lengths [lsort -integer -unique $lengths], $visited of $scan_flops scan flops, [lrange $chain_faults 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on M7 and below; M8 and M9 carry only the supply grid.
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set layer_faults {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend layer_faults "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {!$supply && ![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_signal} {
        lappend layer_faults "special wire of [$net getName]"
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
        lappend layer_faults "wire of [$net getName]"
        break
      }
    }
  }
}
verdict layers [expr {[llength $layer_faults] == 0}] "[llength $layer_faults] signal shapes above M7 [lrange $layer_faults 0 2]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
