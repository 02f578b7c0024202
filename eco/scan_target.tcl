# ============================================================================
# scan_target.tcl
# Patched netlist with release scan chains restored
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical_views
read_timing_views SS
read_verilog $::env(ECO_NETLIST)
link_design $design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Release chain order
# ----------------------------------------------------------------------------
# A register that the patch removed is left out of its chain, and one that it
# added is left for the ECO to stitch by place.
set chains [dict create]
set channel [open $::env(SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)} $line -> chain position name]} {
    continue
  }
  dict lappend chains $chain [list $position $name]
}
close $channel

set dropped {}
set listed [dict create]
dict for {chain entries} $chains {
  set members {}
  foreach entry [lsort -integer -index 0 $entries] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend dropped $name
      continue
    }
    lappend members $inst
    dict set listed $name 1
  }
  dict set chains $chain $members
}

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------
# The trace is that of the release stitching, through buffers, clock gates and
# the clock mux to core_clk or ptp_clk, with scan_clk passed over.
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

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Takes out the tie and buffers that held a scan output low.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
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

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Lockup latches and scan output gates take the names that the release
# stitching gave them, so that the router keeps its own.
set lockup_master   [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set scan_out_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_en_net     [[$block findBTerm scan_en] getNet]

set lockups 0
foreach chain [lsort -integer [dict keys $chains]] {
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach inst [dict get $chains $chain] {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$previous ne ""} {
      set source_net [output_net $previous QN]
      if {$domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $source_net
        set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $source_net
        incr lockups
      }
    }
    [$inst findITerm SI] connect $source_net
    set previous $inst
    set previous_domain $domain
  }

  if {$previous eq ""} {
    error "chain $chain has no flop left"
  }
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [output_net $previous QN]
  [$gate findITerm B] connect $scan_en_net
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gate_net
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gate_net
  remove_unloaded $old_net
}

# ----------------------------------------------------------------------------
# Flops left for the ECO
# ----------------------------------------------------------------------------
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
    lappend new_flops [$inst getName]
  }
}
puts "Scan target: [dict size $listed] flops in [dict size $chains] chains, lockup latches $lockups"
puts "Scan target: new flops [llength $new_flops] {[join $new_flops { }]}"
puts "Scan target: removed flops [llength $dropped] {[join $dropped { }]}"

write_verilog $::env(ECO_TARGET)
