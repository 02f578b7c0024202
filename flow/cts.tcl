# ============================================================================
# cts.tcl
# Clock trees, scan enable tree and repair behind the tree
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start {SS FF}
read_db $results/2_place.odb
read_constraints
set_layers

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the twelve SRAMs a macro tree of their own,
# clocked well ahead of the registers, so their clock pins are taken off here
# and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock mux at the middle of its registers
# ----------------------------------------------------------------------------
# The mux is the root of the core_clk tree. Placed beside the elbow pin, its
# weak output and the root buffer's wire cost about 15 ps of insertion delay
# against a root at the centre of the registers, so it is moved there and the
# wire from the pin is left to the tree builder.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr count
  }
}
foreach inst [$block getInsts] {
  if {[regexp {core_clock_mux[./]u_select} [$inst getName]]} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# core_clk enters beside the elbow and its mux stands near the middle of the
# L. The tree is of BUFx12-class buffers in SLVT, which cut about 20 ps of
# insertion delay against LVT at SS.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set tree_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis \
  -root_buf     [lindex $tree_buffers 0] \
  -buf_list     $tree_buffers \
  -sink_clustering_size         32 \
  -sink_clustering_max_diameter 40 \
  {*}$tree_options

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a BUFx12 of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of the ungated tree, so that it is
# clocked with the registers of that leaf. The macro pin loads like fifty
# register pins: a leaf-sized buffer left the banks up to 27 ps late, and a
# feed one level higher put them 40 to 60 ps early, past the skew target.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set below [$output getNet]
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [is_register [$load getInst]]} {
          lappend leaves $inst
          break
        }
      }
      lappend pending $below
    }
  }
  return $leaves
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_taps {}
set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set sram [$iterm getInst]
  set leaves [leaf_buffers $root]
  if {[llength $leaves] == 0} {
    error "no leaf buffer below [$root getName] for [$sram getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$sram_index"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set buffer_width [$sram_buffer_master getWidth]
  $buffer setLocation [expr {$pin_x < [[$sram getBBox] xCenter] ? $pin_x - 2 * $buffer_width : $pin_x + $buffer_width}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_taps [list [$sram getName] [$buffer getName] [$feed getName] [expr {double($nearest_distance) / $dbu}]]
  incr sram_index
}

# ----------------------------------------------------------------------------
# Lockup latches on the leaf of their launching register
# ----------------------------------------------------------------------------
# The tree gave each lockup latch a leaf of its own, which clocked it 40 ps
# ahead of the registers at SS. It is moved to the leaf net of the register
# that it follows, and its own leaf buffer goes.
set lockups {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    lappend lockups $inst
  }
}
foreach inst $lockups {
  set launcher ""
  set net [[$inst findITerm D] getNet]
  while {$launcher eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    } elseif {[is_register $driver]} {
      set launcher $driver
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$launcher eq ""} {
    continue
  }
  set clock_pin  [$inst findITerm CLK]
  set own_leaf   [$clock_pin getNet]
  set leaf       [[$launcher findITerm CLK] getNet]
  if {$own_leaf eq $leaf} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $leaf
  if {[llength [$own_leaf getITerms]] == 1} {
    set leaf_buffer [[lindex [$own_leaf getITerms] 0] getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $own_leaf
  }
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Placement repair left scan_en on chains of buffers 23 levels deep. They are
# taken out and the net is buffered again from the port.
proc repeaters_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
        lappend pending [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_buffers [repeaters_below $scan_enable]
if {[llength $scan_enable_buffers] > 0} {
  remove_buffers [get_cells $scan_enable_buffers]
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which the
# tree has only now fixed.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The flow constraints time func and shift together, so hold repair covers the
# shift paths of gated registers too.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_stage 3_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 3_cts {SS FF}

set scan_enable_depth 0
set scan_enable_count 0
set pending [list [list $scan_enable 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  set scan_enable_depth [expr {max($scan_enable_depth, $depth)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      incr scan_enable_count
      lappend pending [list [[output_iterm $inst] getNet] [expr {$depth + 1}]]
    }
  }
}

# Clock arrivals of the SRAMs and of the port registers against the mean of
# all core_clk registers, latest over the corners
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}

# Port registers are found by walking at most eight cells from each port.
proc registers_near {net direction} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net] || $depth > 8} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend pending [list [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set port_register_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(fab_data|fab_side|fab_valid|mac_ready)} $name]} {
    lappend port_register_names {*}[registers_near [$bterm getNet] forward]
  } elseif {[regexp {^(mac_data|mac_side|mac_valid|fab_ready)} $name]} {
    lappend port_register_names {*}[registers_near [$bterm getNet] backward]
  }
}
set port_clock_pins {}
foreach name [lsort -unique $port_register_names] {
  lappend port_clock_pins [get_pins [string map {\\ {}} $name]/CLK]
}

# The registers see scan_clk through the clock muxes as well, so the mux is
# held on core_clk for these figures.
set_case_analysis 0 [get_ports scan_mode]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set mean [mean_arrival $registers]
set low  1e9
set high -1e9
foreach pin $port_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  set low  [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}

set channel [open $reports/3_cts_clock_arrivals.rpt w]
puts $channel [format "scan_en tree: %d buffers, %d levels" $scan_enable_count $scan_enable_depth]
puts $channel [format "mean register arrival %.1f ps, %d port registers from %+.1f to %+.1f ps of it" \
  $mean [llength $port_clock_pins] [expr {$low - $mean}] [expr {$high - $mean}]]
foreach tap $sram_taps {
  lassign $tap sram buffer feed distance
  set arrival [get_property [get_pins [string map {\\ {}} $sram]/clk] arrival_max_rise]
  puts $channel [format "%-50s %-18s %6.1f um %+7.1f ps" $sram $buffer $distance [expr {$arrival - $mean}]]
}
close $channel
