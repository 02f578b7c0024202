# ============================================================================
# ir.tcl
# Static IR drop of the floorplan grid from bump feeds
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start
read_db $results/1_floorplan.odb
read_constraints
set_layers

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, and the drop analysis needs one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# The SRAMs have no power model and take the planned figures. The cells are not
# placed yet, so their estimated power is spread evenly over the taps and end
# caps, which stand in every row.
set supply     0.63
set macro_watts [dict create fakeram_256x128 4.0e-3 fakeram_256x64 2.5e-3]

set power_report ""
with_output_to_variable power_report { report_power }
regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_watts

set macro_total 0.0
set standins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set watts [dict get $macro_watts [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  } elseif {[$inst isPlaced]} {
    lappend standins $inst
  }
}

# The macros' own Liberty power is left out of the cell estimate.
set macro_liberty 0.0
foreach line [split $power_report "\n"] {
  if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set macro_liberty $watts
  }
}
set cell_total [expr {$total_watts - $macro_liberty}]
set share [expr {$cell_total / [llength $standins]}]
foreach inst $standins {
  set_pdnsim_inst_power -inst [$inst getName] -power $share
}
puts [format "IR loads: macros %.1f mW, cells %.1f mW over %d taps" \
  [expr {$macro_total * 1e3}] [expr {$cell_total * 1e3}] [llength $standins]]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail is fed over its bump pads on its own M9 straps, every bump_pitch
# along the strap, so that the pads of a rail stand bump_pitch apart both ways
# and alternate with those of the other rail along each bump row.
set bump_pitch 50.0
set bump_size  16.0
set die_box    [$block getDieArea]

proc inside_die {x y} {
  global die_box dbu
  set half_x [expr {([$die_box xMax] - [$die_box xMin]) / 2.0 / $dbu}]
  set half_y [expr {([$die_box yMax] - [$die_box yMin]) / 2.0 / $dbu}]
  return [expr {$x < $half_x || $y < $half_y}]
}

proc write_bumps {net_name volts first_y file_name} {
  global block dbu bump_pitch die_box
  set channel [open $file_name w]
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y $first_y} {$y * $dbu < [$wire yMax]} {set y [expr {$y + $bump_pitch}]} {
        if {$y * $dbu > [$wire yMin] && [inside_die $x $y]} {
          puts $channel "$x, $y, $::bump_size, $volts"
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set ir_limit   3.0
set ir_summary {}
set ir_worst   0.0
foreach {net_name volts first_y} [list VDD $supply [expr {$bump_pitch / 2}] VSS 0.0 [expr {$bump_pitch / 2}]] {
  set bump_file $reports/1_floorplan_bumps_$net_name.csv
  set bumps [write_bumps $net_name $volts $first_y $bump_file]
  set_pdnsim_net_voltage -net $net_name -voltage $supply
  set report ""
  with_output_to_variable report {
    analyze_power_grid -net $net_name -vsrc $bump_file -voltage_file $reports/1_floorplan_ir_$net_name.csv
  }
  puts $report
  regexp {Worstcase IR drop:\s+(\S+)\s*V} $report -> drop
  set percent [expr {100.0 * $drop / $supply}]
  set ir_worst [expr {max($ir_worst, $percent)}]
  lappend ir_summary [format "%s: %d bumps, worst drop %.2f mV, %.2f %% of %.2f V (limit %.1f %%)" \
    $net_name $bumps [expr {$drop * 1e3}] $percent $supply $ir_limit]
}

set channel [open $reports/1_floorplan_ir.rpt w]
foreach line $ir_summary {
  puts $line
  puts $channel $line
}
close $channel

if {$ir_worst > $ir_limit} {
  error [format "static IR drop %.2f %% is over the limit of %.1f %%" $ir_worst $ir_limit]
}
