# ============================================================================
# hold_groups.tcl
# Hold cells and hold slack by endpoint group
# ============================================================================

# ----------------------------------------------------------------------------
# Table over the logs of every mode and corner
# ----------------------------------------------------------------------------
# Given HOLD_GROUPS_LOGS, the script only gathers the slack lines of the runs
# below, one log a mode and corner, and needs no layout.
if {[info exists ::env(HOLD_GROUPS_LOGS)]} {
  set scenes {}
  set missing {}
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      set log $::env(HOLD_GROUPS_LOGS)/${mode}_$corner.log
      lappend scenes "$mode $corner"
      if {![file exists $log]} {
        lappend missing ${mode}_$corner
        continue
      }
      set channel [open $log]
      set found 0
      foreach line [split [read $channel] \n] {
        if {[regexp {^hold_groups slack (\S+) \S+ \S+ (\S+)} $line -> group value]} {
          set slack($group,$mode,$corner) $value
          set found 1
        }
      }
      close $channel
      if {!$found} {
        lappend missing ${mode}_$corner
      }
    }
  }
  set header [format "%-12s" group]
  foreach scene $scenes {
    append header [format " %9s" [join $scene _]]
  }
  puts "$header  need"
  foreach group {sram scan_cross scan_within functional} {
    set row [format "%-12s" $group]
    set values {}
    foreach scene $scenes {
      lassign $scene mode corner
      set value [expr {[info exists slack($group,$mode,$corner)] ? $slack($group,$mode,$corner) : "-"}]
      append row [format " %9s" $value]
      lappend values $value
    }

    # The need is set where the slack is least, in every scene that ties.
    set timed [lsearch -all -inline -not $values -]
    set need {}
    if {[llength $timed] > 0} {
      set least [tcl::mathfunc::min {*}$timed]
      foreach scene $scenes value $values {
        if {$value eq $least} {
          lappend need [join $scene _]
        }
      }
    }
    puts "$row  [join $need {, }]"
  }
  if {[llength $missing] > 0} {
    puts "hold_groups FAIL  no slack from [join $missing {, }]"
    exit 1
  }
  puts "hold_groups PASS  table of [llength $scenes] modes and corners"
  exit 0
}

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set root     [file dirname [file dirname [file normalize [info script]]]]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# CHECK_SDC_DIR names the folder of a speed grade's mode constraints.
set sdc_dir  [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$root/constraints"}]
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$sdc_dir/dunedin_vxp_$mode.sdc"}]
set limit_pct 10.0

proc fail {reason} {
  puts "hold_groups FAIL  $reason"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
  fail "no layout DEF in CHECK_DEF"
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" && ![file exists $::env(CHECK_SPEF)]} {
  fail "no parasitics $::env(CHECK_SPEF)"
}

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# The SRAMs have one typical view, which stands in at every corner.
suppress_message STA 1212
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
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
# A scan input is across domains when its launcher is a lockup latch or sits
# in another domain; the lockup latch's own D pin counts there too. A chain
# head fed from scan_in counts as one domain.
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

# ----------------------------------------------------------------------------
# Groups reached by a hold cell
# ----------------------------------------------------------------------------
# Fanout is followed through buffers and logic to the first register, macro
# or output port.
proc groups_reached {inst} {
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
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Group of each hold cell
# ----------------------------------------------------------------------------
# A cell whose fanout reaches more than one group goes to the first group in
# this order, which runs from the largest hold requirement down. Each group's
# test below is written on its own, so a cell that none or two of them claim
# shows a fault in the rule.
set groups {sram scan_cross scan_within functional}
array set label {
  sram        "SRAM input pins"
  scan_cross  "scan, across domains"
  scan_within "scan, one domain"
  functional  "functional paths"
}

proc claims {group reached} {
  set sram   [expr {"sram" in $reached}]
  set cross  [expr {"scan_cross" in $reached}]
  set within [expr {"scan_within" in $reached}]
  set func   [expr {"functional" in $reached}]
  switch $group {
    sram        { return $sram }
    scan_cross  { return [expr {$cross && !$sram}] }
    scan_within { return [expr {$within && !$sram && !$cross}] }
    functional  { return [expr {$func && !$sram && !$cross && !$within}] }
  }
}

foreach group $groups {
  set cells($group) 0
  set area($group)  0.0
}
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set shared     0
set unassigned {}
set doubled    {}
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
  incr hold_count
  set hold_area [expr {$hold_area + $size}]
  set reached [groups_reached $inst]
  if {[llength $reached] > 1} {
    incr shared
  }
  set owners {}
  foreach group $groups {
    if {[claims $group $reached]} {
      lappend owners $group
    }
  }
  if {[llength $owners] == 0} {
    lappend unassigned [$inst getName]
  } elseif {[llength $owners] > 1} {
    lappend doubled [$inst getName]
  } else {
    incr cells($owners)
    set area($owners) [expr {$area($owners) + $size}]
  }
}

# ----------------------------------------------------------------------------
# Area table
# ----------------------------------------------------------------------------
puts [format "%-22s %7s %10s %8s" "endpoint group" cells "area um2" "share %"]
foreach group $groups {
  set share [expr {$cell_area > 0 ? 100.0 * $area($group) / $cell_area : 0.0}]
  puts [format "%-22s %7d %10.2f %8.2f" $label($group) $cells($group) $area($group) $share]
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "%-22s %7d %10.2f %8.2f" "all hold cells" $hold_count $hold_area $share]
puts [format "%-22s %7s %10.2f" "standard cells" "" $cell_area]
puts [format "%-22s %7d" "unassigned" [llength $unassigned]]
puts [format "%-22s %7d" "doubly assigned" [llength $doubled]]
puts [format "%-22s %7d" "reaching two groups" $shared]
foreach name [lrange $unassigned 0 9] {
  puts "unassigned hold cell $name"
}
foreach name [lrange $doubled 0 9] {
  puts "doubly assigned hold cell $name"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival of the built tree, so the
# wires are in place before the constraints are read.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which leaves the gated registers untimed in shift. The constant
# on scan_en is taken off again there. It has no input delay in that mode, so
# it launches no path of its own.
if {$mode eq "shift" && [llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Worst hold slack by group
# ----------------------------------------------------------------------------
# Register and latch inputs, clock gate enables, SRAM inputs and output
# ports. An end without a hold check in this mode is left out.
set endpoints [all_registers -data_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend endpoints {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
foreach group $groups {
  set worst($group) ""
  set worst_pin($group) ""
  set timed($group) 0
  set short($group) 0
}
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set group [endpoint_group [sta::sta_to_db_pin $pin]]
  incr timed($group)
  if {$slack < 0} {
    incr short($group)
  }
  if {$worst($group) eq "" || $slack < $worst($group)} {
    set worst($group) $slack
    set worst_pin($group) [get_full_name $pin]
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  incr timed(functional)
  if {$slack < 0} {
    incr short(functional)
  }
  if {$worst(functional) eq "" || $slack < $worst(functional)} {
    set worst(functional) $slack
    set worst_pin(functional) [get_full_name $port]
  }
}

set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
puts ""
puts "hold slack in mode $mode at $corner, parasitics $parasitics"
puts [format "%-22s %7s %7s %10s  %s" "endpoint group" ends failing "worst $unit" "end"]
foreach group $groups {
  set value [expr {$worst($group) eq "" ? "-" : [format %.1f $worst($group)]}]
  puts [format "%-22s %7d %7d %10s  %s" $label($group) $timed($group) $short($group) $value $worst_pin($group)]
  puts [format "hold_groups slack %s %s %s %s %d" $group $mode $corner $value $short($group)]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures {}
if {$cell_area == 0} {
  lappend failures "no standard cells"
}
if {[llength $unassigned] > 0} {
  lappend failures "[llength $unassigned] hold cells in no group"
}
if {[llength $doubled] > 0} {
  lappend failures "[llength $doubled] hold cells in two groups"
}
if {$share >= $limit_pct} {
  lappend failures [format "%.2f %% of standard-cell area (limit under %.0f %%)" $share $limit_pct]
}
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts [format "hold_groups PASS  %.2f %% in %d cells, mode %s at %s" $share $hold_count $mode $corner]
