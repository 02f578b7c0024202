# ============================================================================
# scan_stitch.tcl
# Sixteen scan chains stitched by placed location
# ============================================================================

set block       [ord::get_db_block]
set dbu         [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------
# A clock pin is traced back through buffers, clock gates and the clock mux to
# the functional clock port; scan_clk, which every mux also passes, is skipped.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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
  set driver [net_driver $net]
  if {$domain eq "" && $driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [set found [clock_domain $input_net]] ne ""} {
        set domain $found
        break
      }
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# ----------------------------------------------------------------------------
# Order along a Hilbert curve over the die
# ----------------------------------------------------------------------------
proc hilbert_index {x y order} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set upper [expr {($y & $side) > 0}]
    set index [expr {$index + $side * $side * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy])}]
set order 10
set cells [expr {1 << $order}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no functional clock"
  }
  set box [$inst getBBox]
  set grid_x [expr {min($cells - 1, int(double([$box xCenter] - [$die xMin]) / $span * $cells))}]
  set grid_y [expr {min($cells - 1, int(double([$box yCenter] - [$die yMin]) / $span * $cells))}]
  lappend flops [list [hilbert_index $grid_x $grid_y $order] $domain $inst]
}
set flops [lsort -integer -index 0 $flops]

# The few ptp_clk flops form one run, put where the curve passes them first,
# so that at most one chain changes domain, and only twice.
set core_run {}
set ptp_run  {}
foreach flop $flops {
  if {[lindex $flop 1] eq "ptp_clk"} {
    lappend ptp_run $flop
  } else {
    lappend core_run $flop
  }
}
set ordered $core_run
if {[llength $ptp_run] > 0} {
  set first_key [lindex $ptp_run 0 0]
  set cut 0
  while {$cut < [llength $core_run] && [lindex $core_run $cut 0] < $first_key} {
    incr cut
  }
  set ordered [concat [lrange $core_run 0 [expr {$cut - 1}]] $ptp_run [lrange $core_run $cut end]]
}

# ----------------------------------------------------------------------------
# Chains balanced within one flop
# ----------------------------------------------------------------------------
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # A chain must not end on the first stage of a synchronizer.
  set last [expr {[llength $members] - 1}]
  for {set back [expr {$last - 1}]} {$back >= 0 && [regexp {stage1} [[lindex $members $last 2] getName]]} {incr back -1} {
    if {[lindex $members $back 1] eq [lindex $members $last 1] && ![regexp {stage1} [[lindex $members $back 2] getName]]} {
      set swap [lindex $members $back]
      lset members $back [lindex $members $last]
      lset members $last $swap
    }
  }
  lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a constant driver left without loads once its port is taken.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set scan_out_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_en_net [[$block findBTerm scan_en] getNet]

set lockups 0
set chain 0
foreach members $chains {
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach flop $members {
    lassign $flop key domain inst
    if {$previous eq ""} {
      set source_net $scan_in_net
    } else {
      lassign $previous previous_key previous_domain previous_inst
      set source_net [output_net $previous_inst QN]
      if {$domain ne $previous_domain} {
        # Lockup latch on the launching clock, open while that clock is low
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $source_net
        set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $source_net
        set box [$inst getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$inst findITerm SI] connect $source_net
    set previous $flop
  }

  # The chain's end reaches scan_out through an AND with scan_en, so the pin
  # is a constant 0 in mode func, as in the RTL, and needs no budget there.
  set last_inst [lindex $previous 2]
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [output_net $last_inst QN]
  [$gate findITerm B] connect $scan_en_net
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gate_net
  set box [$last_inst getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gate_net
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }
  incr chain
}

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "Scan chains: $chain_count, flops $total, lengths [lsort -integer -unique $lengths], lockup latches $lockups"

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------
# One line per flop in shift order: chain, position and instance. Lockup
# latches are not listed.
set channel [open $results/scan_chains.txt w]
set chain 0
foreach members $chains {
  set position 0
  foreach flop $members {
    puts $channel "$chain $position [[lindex $flop 2] getName]"
    incr position
  }
  incr chain
}
close $channel
