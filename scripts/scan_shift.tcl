# ============================================================================
# scan_shift.tcl
# Scan chains traced, checked against their record
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
set layout $::env(SCAN_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_verilog $layout
  link_design dunedin_vxp
}

set block       [ord::get_db_block]
set chain_count 16
set failures    0

proc complain {message} {
  global failures
  puts "scan_trace: $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Trace from scan_in to scan_out
# ----------------------------------------------------------------------------
# Each scan flop turns SI into QN, so it inverts; lockup latches do not. A
# repair buffer or inverter may stand on any link, and each chain ends in an
# AND with scan_en before its scan_out pin.
proc is_repeater {inst} {
  if {[string match scan_out_gate_* [$inst getName]]} {
    return 1
  }
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc chain_input {iterm} {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  return [expr {$pin eq "SI" || ($pin eq "D" && [regexp {^(DLL|DHL)} [[$inst getMaster] getName]])}]
}

proc out_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Next chain pin behind a net, through repeaters: {iterm inversions} or a port
proc next_link {net} {
  set pending [list [list $net 0]]
  set links {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[chain_input $iterm]} {
        lappend links [list pin $iterm $inversions]
      } elseif {[is_repeater $inst] && [set output [out_iterm $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$inversions + [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $links
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set traced($chain) {}
  set inversions($chain) 0
  set ends($chain) ""
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set seen [dict create]
  while {$net ne "NULL"} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      set names {}
      foreach link $links {
        lappend names [expr {[lindex $link 0] eq "port" ? [lindex $link 1] : [[[lindex $link 1] getInst] getName]}]
      }
      complain "chain $chain forks or ends after [llength $traced($chain)] elements: [llength $links] next links {$names}"
      break
    }
    lassign [lindex $links 0] kind target passed
    incr inversions($chain) $passed
    if {$kind eq "port"} {
      set ends($chain) $target
      break
    }
    set inst [$target getInst]
    if {[dict exists $seen $inst]} {
      complain "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen $inst 1
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend traced($chain) [string map {\\ {}} [$inst getName]]
      incr inversions($chain)
    }
    set output [out_iterm $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {$ends($chain) ne "scan_out\[$chain\]"} {
    complain "chain $chain from scan_in\[$chain\] reaches [expr {$ends($chain) eq {} ? {no port} : $ends($chain)}]"
  }
}

# ----------------------------------------------------------------------------
# Record of the stitching
# ----------------------------------------------------------------------------
# A record holds lines "chain position instance", lockup latches left out.
# Escapes are dropped on both sides, since tools write bus brackets either way.
set recorded 0
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set channel [open $::env(SCAN_ORDER)]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order($chain) {}
  }
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)} $line -> chain position name]} {
      lappend order($chain) [list $position [string map {\\ {}} $name]]
    }
  }
  close $channel
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order($chain) [lmap entry [lsort -integer -index 0 $order($chain)] {lindex $entry 1}]
    if {$order($chain) ne $traced($chain)} {
      set position 0
      while {[lindex $order($chain) $position] eq [lindex $traced($chain) $position]} {
        incr position
      }
      complain "chain $chain differs from its record at position $position:\
        recorded [lindex $order($chain) $position], found [lindex $traced($chain) $position]"
    }
  }
  set recorded 1
} else {
  puts "scan_trace: WARNING no record of the stitching given, so the order is taken from the layout and only breaks are found"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order($chain) $traced($chain)
  }
}

# ----------------------------------------------------------------------------
# Expected lengths and polarity for the testbench
# ----------------------------------------------------------------------------
# The prediction rests on the record, so a misordered chain fails in the
# simulation as well.
set lengths {}
set inverts {}
set flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $order($chain)]
  set extra [expr {$inversions($chain) - [llength $traced($chain)]}]
  lappend lengths $length
  lappend inverts [expr {($length + $extra) % 2}]
  incr flops $length
  puts [format "chain %2d  %5d flops  %s  %s" $chain $length \
    [expr {($length + $extra) % 2 ? "inverted" : "true    "}] [expr {$ends($chain) eq "" ? "open" : $ends($chain)}]]
}
set channel [open $::env(SCAN_TABLE) w]
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
close $channel

if {$failures > 0} {
  puts "scan_trace FAIL  $failures faults in the chains"
  exit 1
}
puts "scan_trace PASS  $chain_count chains, $flops flops[expr {$recorded ? {, as recorded} : {, order unchecked}}]"
