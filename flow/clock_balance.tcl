# ============================================================================
# clock_balance.tcl
# core_clk leaf balancing on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start SS
read_db $results/4_route.odb
set_layers
source $platform/setRC.tcl
read_spef $results/4_route.spef

# Skew is judged in mode func at SS, as the own clock report judges it
set ::clock_tree_built 1
read_sdc [lindex $::env(MODE_SDCS) [expr {[lsearch -exact $::env(MODE_SDCS) func] + 1}]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Sinks and their leaf drivers
# ----------------------------------------------------------------------------
# The sinks are the register, latch and SRAM clock pins of core_clk. Each
# leaf is the cell that drives a sink's clock net.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set sink_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sink_pins $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend sink_pins $pin
      }
    }
  }
}

set leaves [dict create]
foreach pin $sink_pins {
  set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$leaf ne "NULL"} {
    dict lappend leaves $leaf $pin
  }
}

# ----------------------------------------------------------------------------
# Cell ladders
# ----------------------------------------------------------------------------
# A late leaf gets the next larger buffer or clock gate, in SLVT. An early one
# goes to LVT at its size, then to the next smaller buffer. Leaves at the end
# of their ladder pass the change to the cell that drives them.
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12 BUFx16f}
set gate_sizes   {ICGx2 ICGx3 ICGx4 ICGx5}

proc next_master {inst direction} {
  global buffer_sizes gate_sizes db
  set name [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|ICG)x[0-9a-z]+)_ASAP7_75t_(L|SL)$} $name -> size vt]} {
    return NULL
  }
  set ladder [expr {[string match ICG* $size] ? $gate_sizes : $buffer_sizes}]
  set index [lsearch -exact $ladder $size]
  if {$index < 0} {
    return NULL
  }
  if {$direction eq "faster"} {
    if {$vt eq "L"} {
      return [$db findMaster ${size}_ASAP7_75t_SL]
    }
    if {$index + 1 < [llength $ladder]} {
      return [$db findMaster [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_SL]
    }
    return NULL
  }
  if {[string match ICG* $size]} {
    return NULL
  }
  if {$vt eq "SL"} {
    return [$db findMaster ${size}_ASAP7_75t_L]
  }
  if {$index > 0} {
    return [$db findMaster [lindex $ladder [expr {$index - 1}]]_ASAP7_75t_L]
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round takes the leaves within a band of the latest and of the earliest
# arrival and moves it, or the branch above it, one step along its ladder. A
# round that leaves the spread wider is taken back and tried again on the
# leaves alone, then with half the band.
proc leaf_arrivals {} {
  global leaves
  set arrivals [dict create]
  dict for {leaf pins} $leaves {
    set late  -1e9
    set early  1e9
    foreach pin $pins {
      set late  [expr {max($late, [get_property $pin arrival_max_rise])}]
      set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    }
    dict set arrivals $leaf [list $late $early]
  }
  return $arrivals
}

# The spread, with the mean of the ten latest and ten earliest leaves added at
# a fifth of their weight, so that a round counts that mends one of several
# leaves at the edge.
proc spread {arrivals} {
  set lates  {}
  set earlies {}
  dict for {leaf pair} $arrivals {
    lassign $pair late early
    lappend lates $late
    lappend earlies $early
  }
  set lates   [lsort -real -decreasing $lates]
  set earlies [lsort -real -increasing $earlies]
  set latest   [lindex $lates 0]
  set earliest [lindex $earlies 0]
  set edge [expr {([::tcl::mathop::+ {*}[lrange $lates 0 9]] - [::tcl::mathop::+ {*}[lrange $earlies 0 9]]) / 10.0}]
  set skew [expr {$latest - $earliest}]
  return [list $latest $earliest $skew [expr {$skew + 0.2 * $edge}]]
}

# The cells above each leaf, up to the root, and the leaves below each cell
set above [dict create]
set below [dict create]
dict for {leaf pins} $leaves {
  set chain {}
  set inst [driver_of [input_net $leaf]]
  while {$inst ne "NULL" && [llength $chain] < 20} {
    lappend chain $inst
    dict lappend below $inst $leaf
    set inst [driver_of [input_net $inst]]
  }
  dict set above $leaf $chain
}

# A late leaf is sped up at the highest cell above it whose leaves are all
# late, and an early one is slowed at the highest whose leaves are all early,
# so that a branch moves as a whole and its shared net is not loaded further.
proc branch_cell {leaf arrivals direction bound} {
  global above below
  set chosen $leaf
  foreach inst [dict get $above $leaf] {
    if {[next_master $inst $direction] eq "NULL"} {
      break
    }
    foreach other [dict get $below $inst] {
      lassign [dict get $arrivals $other] late early
      if {($direction eq "faster" && $late < $bound) || ($direction eq "slower" && $early > $bound)} {
        return $chosen
      }
    }
    set chosen $inst
  }
  return $chosen
}

proc balance_round {arrivals latest earliest band use_branches} {
  set changes {}
  set done [dict create]
  dict for {leaf pair} $arrivals {
    lassign $pair late early
    if {$late > $latest - $band} {
      set direction faster
      set bound [expr {$latest - 4.0 * $band}]
    } elseif {$early < $earliest + $band} {
      set direction slower
      set bound [expr {$earliest + 4.0 * $band}]
    } else {
      continue
    }
    set inst [expr {$use_branches ? [branch_cell $leaf $arrivals $direction $bound] : $leaf}]
    set master [next_master $inst $direction]
    if {$master eq "NULL" || [dict exists $done $inst]} {
      continue
    }
    dict set done $inst 1
    lappend changes [list $inst [$inst getMaster] $master]
    $inst swapMaster $master
  }
  return $changes
}

# Fillers come out and the standing cells are locked before any change, so
# that the changed cells alone are placed and routed again afterwards.
set standing [begin_routed_changes]

set band         3.0
set use_branches 1
set max_rounds   120
set arrivals     [leaf_arrivals]
lassign [spread $arrivals] latest earliest skew score
set start_skew $skew
puts [format "Clock balance start: latest %.1f, earliest %.1f, spread %.1f ps" $latest $earliest $skew]

proc undo {changes} {
  foreach change $changes {
    lassign $change inst master
    $inst swapMaster $master
  }
}

# Branches first, then leaves alone, then both again with half the band
proc next_choice {} {
  global use_branches band
  if {$use_branches} {
    set use_branches 0
  } else {
    set band [expr {$band / 2.0}]
    set use_branches 1
  }
}

# A round whose changes together score worse is taken back and tried one
# change at a time.
set moved [dict create]
set history {}
for {set round 1} {$round <= $max_rounds && $band >= 0.5} {incr round} {
  # Six rounds that trim only the edge average, with no gain of 0.2 ps in the
  # spread itself, end the present way of choosing, as a round with no change
  # kept does.
  lappend history $skew
  if {[llength $history] > 6 && [lindex $history end-6] - $skew < 0.2} {
    next_choice
    set history {}
    continue
  }
  set changes [balance_round $arrivals $latest $earliest $band $use_branches]
  if {[llength $changes] == 0} {
    break
  }
  set new_arrivals [leaf_arrivals]
  set figures [spread $new_arrivals]
  set kept $changes
  if {[lindex $figures 3] >= $score} {
    undo $changes
    set kept {}
    foreach change $changes {
      lassign $change inst master
      $inst swapMaster [lindex $change 2]
      set trial_arrivals [leaf_arrivals]
      set trial [spread $trial_arrivals]
      if {[lindex $trial 3] < $score} {
        lappend kept $change
        set new_arrivals $trial_arrivals
        set figures $trial
        set score [lindex $trial 3]
      } else {
        $inst swapMaster $master
      }
    }
  }
  if {[llength $kept] == 0} {
    puts [format "Clock balance round %d: none of %d changes kept" $round [llength $changes]]
    next_choice
    set history {}
    continue
  }
  foreach change $kept {
    dict set moved [[lindex $change 0] getName] 1
  }
  set arrivals $new_arrivals
  lassign $figures latest earliest skew score
  puts [format "Clock balance round %d: %d of %d changes kept, latest %.1f, earliest %.1f, spread %.1f ps" \
    $round [llength $kept] [llength $changes] $latest $earliest $skew]
}

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------
foreach name [dict keys $moved] {
  [$block findInst $name] setPlacementStatus PLACED
}
set changed [end_routed_changes $standing $reports/4_balance_drc.rpt]
puts [format "Clock balance: %d cells changed, %d nets routed again, spread %.1f ps before, %.1f ps by the routed estimate" \
  [dict size $moved] $changed $start_skew $skew]

write_stage 4_balance

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_balance.spef
read_spef $results/4_balance.spef
lassign [spread [leaf_arrivals]] latest earliest skew
puts [format "Clock balance after routing: latest %.1f, earliest %.1f, spread %.1f ps" $latest $earliest $skew]
