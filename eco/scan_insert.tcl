# ============================================================================
# scan_insert.tcl
# New scan flops clocked and stitched beside their neighbours
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Release chains
# ----------------------------------------------------------------------------
# Flops that the patch removed leave the record, as the target netlist left
# them out of the chains.
set chain_of [dict create]
set chains   [dict create]
set channel [open $::env(SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)} $line -> chain position name]} {
    dict lappend chains $chain [list $position $name]
  }
}
close $channel
dict for {chain entries} $chains {
  set names {}
  foreach entry [lsort -integer -index 0 $entries] {
    if {[$block findInst [lindex $entry 1]] ne "NULL"} {
      lappend names [lindex $entry 1]
    }
  }
  dict set chains $chain $names
  foreach name $names {
    dict set chain_of $name $chain
  }
}

# ----------------------------------------------------------------------------
# Clock root of a pin
# ----------------------------------------------------------------------------
# The root is the first cell above the tree's buffers and inverters: the
# clock mux of an ungated flop, or its clock gate.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A new flop goes in ahead of the nearest chained flop on the same clock
# root, so that it takes over that flop's leaf net and the link into its SI,
# repair buffers and all. Flops behind a lockup latch or at a chain's head are
# passed over, so the lockups stay where the domains change.
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_flops $inst
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $chain_of $name]} {
    continue
  }
  set names [dict get $chains [dict get $chain_of $name]]
  if {[lindex $names 0] eq $name} {
    continue
  }
  set link [[$inst findITerm SI] getNet]
  set behind_lockup 0
  foreach pin [$link getITerms] {
    if {[$pin isOutputSignal] && [string match DLL* [[[$pin getInst] getMaster] getName]]} {
      set behind_lockup 1
    }
  }
  if {!$behind_lockup} {
    lappend candidates $inst
  }
}

set roots [dict create]
foreach inst $candidates {
  dict lappend roots [clock_root [$inst findITerm CLK]] $inst
}

set inserted {}
foreach flop $new_flops {
  set root [clock_root [$flop findITerm CLK]]
  if {![dict exists $roots $root]} {
    error "new flop [$flop getName] has clock root $root, which no chained flop shares"
  }
  set nearest ""
  foreach inst [dict get $roots $root] {
    set gap [distance $flop $inst]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $inst
      set nearest_gap $gap
    }
  }

  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf

  set link [[$nearest findITerm SI] getNet]
  set flop_output [[$flop findITerm QN] getNet]
  if {$flop_output eq "NULL"} {
    set flop_output [odb::dbNet_create $block "[$flop getName]_scan_QN"]
    [$flop findITerm QN] connect $flop_output
  }
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect $flop_output
  [$flop findITerm SI] connect $link

  set name    [$nearest getName]
  set chain   [dict get $chain_of $name]
  set names   [dict get $chains $chain]
  set position [lsearch -exact $names $name]
  dict set chains $chain [linsert $names $position [$flop getName]]
  dict set chain_of [$flop getName] $chain
  lappend inserted [list [$flop getName] $chain $position $name [$leaf getName] \
    [expr {double($nearest_gap) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}

foreach entry $inserted {
  lassign $entry name chain position next leaf gap
  puts [format "Scan insert: %s in chain %d at %d, ahead of %s (%.1f um), clock %s" \
    $name $chain $position $next $gap $leaf]
}
puts "Scan insert: [llength $inserted] new flops stitched"

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------
set channel [open $results/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $channel "$chain $position $name"
    incr position
  }
}
close $channel
