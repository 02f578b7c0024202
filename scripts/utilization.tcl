# ============================================================================
# utilization.tcl
# Utilization over the L core and its three tiles
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set limit_pct [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 100.0}]

proc fail {reason} {
  puts "utilization FAIL  $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Elbow of the outline
# ----------------------------------------------------------------------------
# Tcl sees no die polygon in the database, so the DEF statement is read. The
# elbow is the one corner that lies inside the bounding box.
set channel [open $::env(CHECK_DEF)]
regexp {DIEAREA([^;]*);} [read $channel] -> die_statement
close $channel
set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die_statement]
set die  [$block getDieArea]
set core [$block getCoreArea]
set elbow {}
foreach {match x y} $points {
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend elbow $x $y
  }
}
set northeast_open 1
foreach {match x y} $points {
  if {$x == [$die xMax] && $y == [$die yMax]} {
    set northeast_open 0
  }
}
if {[llength $points] != 18 || [llength $elbow] != 2 || !$northeast_open} {
  fail "outline is not an L with its northeast quarter cut out ([expr {[llength $points] / 3}] points in DIEAREA)"
}
lassign $elbow elbow_x elbow_y

# ----------------------------------------------------------------------------
# Tile rectangles of the core
# ----------------------------------------------------------------------------
# The core is the outline shrunk by one margin, so the notch edges of the core
# lie one margin west and south of the elbow.
set margin [expr {[$core xMin] - [$die xMin]}]
set tiles [dict create \
  southwest [list [$core xMin] [$core yMin] $elbow_x $elbow_y] \
  northwest [list [$core xMin] $elbow_y [expr {$elbow_x - $margin}] [$core yMax]] \
  southeast [list $elbow_x [$core yMin] [$core xMax] [expr {$elbow_y - $margin}]]]

proc overlap {box rect} {
  lassign $rect x0 y0 x1 y1
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# ----------------------------------------------------------------------------
# Cell, tap and macro area in each tile
# ----------------------------------------------------------------------------
dict for {tile rect} $tiles {
  set used($tile,cells)  0.0
  set used($tile,macros) 0.0
}
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set kind [expr {[$master isBlock] ? "macros" : "cells"}]
  set box [$inst getBBox]
  dict for {tile rect} $tiles {
    set used($tile,$kind) [expr {$used($tile,$kind) + [overlap $box $rect]}]
  }
  incr placed
}
if {$placed == 0} {
  fail "no placed instances"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set scale [expr {double($dbu) * $dbu}]
puts [format "%-10s %10s %10s %10s %8s" region "core um2" "cells um2" "macros um2" "util %"]
set total_core 0.0
set total_cells 0.0
set total_macros 0.0
set worst 0.0
dict for {tile rect} $tiles {
  lassign $rect x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0) / $scale}]
  set cells [expr {$used($tile,cells) / $scale}]
  set macros [expr {$used($tile,macros) / $scale}]
  set percent [expr {100.0 * ($cells + $macros) / $area}]
  set worst [expr {max($worst, $percent)}]
  puts [format "%-10s %10.0f %10.0f %10.0f %8.1f" $tile $area $cells $macros $percent]
  set total_core [expr {$total_core + $area}]
  set total_cells [expr {$total_cells + $cells}]
  set total_macros [expr {$total_macros + $macros}]
}
set percent [expr {100.0 * ($total_cells + $total_macros) / $total_core}]
puts [format "%-10s %10.0f %10.0f %10.0f %8.1f" "L core" $total_core $total_cells $total_macros $percent]

if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
if {$worst > $limit_pct} {
  fail [format "a tile stands at %.1f %%, over %.0f %%" $worst $limit_pct]
}
puts [format "utilization PASS  %.1f %% over the L core, highest tile %.1f %% (limit %.0f %%)" $percent $worst $limit_pct]
