# ============================================================================
# hold_share.tcl
# Hold cell area by endpoint group
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set limit_pct 10.0

# Hold repair names its cells holdN; HB cells are delay cells wherever they stand.
proc is_hold_cell {inst} {
  return [expr {[regexp {(^|[./])hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------------
# The clock pin is traced back through the tree, clock gates and clock muxes
# to the functional clock ports. scan_clk, which every mux passes, is no domain.
proc clock_ports {net} {
  global ports_of_net
  if {[info exists ports_of_net($net)]} {
    return $ports_of_net($net)
  }
  set ports_of_net($net) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_clk ptp_clk}} {
      lappend ports [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    lappend ports {*}[clock_ports [[$driver findITerm CLK] getNet]]
  } elseif {$driver ne "" && ![is_register $driver]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$iterm getNet]]
      }
    }
  }
  set ports_of_net($net) [lsort -unique $ports]
  return $ports_of_net($net)
}

proc domain_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [join [clock_ports [$clock getNet]] +]
}

# The register that launches into a net, behind buffers and hold cells
proc launcher {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    set net [input_net $driver]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Endpoint group of a pin
# ----------------------------------------------------------------------------
proc endpoint_group {iterm} {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[is_lockup $inst] && $pin eq "D"} {
    return scan_cross
  }
  if {$pin ne "SI"} {
    return functional
  }
  set source [launcher [$iterm getNet]]
  if {$source eq "" || ![is_register $source]} {
    return scan_within
  }
  if {[is_lockup $source] || [domain_of $source] ne [domain_of $inst]} {
    return scan_cross
  }
  return scan_within
}

# Fanout is followed through buffers and logic to the first register, macro
# or output port; the first group in this order wins.
set group_order {sram scan_cross scan_within functional}

proc hold_group {inst} {
  global group_order
  set found {}
  set pending [list [output_net $inst]]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} {
      lappend found functional
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [is_register $load]} {
        lappend found [endpoint_group $iterm]
      } else {
        lappend pending [output_net $load]
      }
    }
  }
  foreach group $group_order {
    if {$group in $found} {
      return $group
    }
  }
  return unclassified
}

# ----------------------------------------------------------------------------
# Area by group
# ----------------------------------------------------------------------------
foreach group [concat $group_order unclassified] {
  set cells($group) 0
  set area($group)  0.0
}
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  if {![is_hold_cell $inst]} {
    continue
  }
  set group [hold_group $inst]
  incr cells($group)
  set area($group) [expr {$area($group) + $size}]
  incr hold_count
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
array set label {
  sram         "SRAM input pins"
  scan_cross   "scan, across domains"
  scan_within  "scan, one domain"
  functional   "functional paths"
  unclassified "unclassified"
}
set hold_area 0.0
puts [format "%-22s %7s %10s %8s" "endpoint group" cells "area um2" "share %"]
foreach group [concat $group_order unclassified] {
  set hold_area [expr {$hold_area + $area($group)}]
  set share [expr {$cell_area > 0 ? 100.0 * $area($group) / $cell_area : 0.0}]
  puts [format "%-22s %7d %10.2f %8.2f" $label($group) $cells($group) $area($group) $share]
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "%-22s %7d %10.2f %8.2f" "all hold cells" $hold_count $hold_area $share]
puts [format "%-22s %7s %10.2f" "standard cells" "" $cell_area]

if {$cell_area == 0} {
  puts "hold_share FAIL  no standard cells found"
  exit 1
}
if {$hold_count > 0 && $cells(unclassified) == $hold_count} {
  puts "hold_share FAIL  no hold cell could be given an endpoint group"
  exit 1
}
if {$share >= $limit_pct} {
  puts [format "hold_share FAIL  %.2f %% of standard-cell area (limit under %.0f %%)" $share $limit_pct]
  exit 1
}
puts [format "hold_share PASS  %.2f %% of standard-cell area in %d cells (limit under %.0f %%)" $share $hold_count $limit_pct]
