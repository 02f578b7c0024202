# ============================================================================
# path_table.tcl
# Worst setup paths of a layout by group, with start, end, logic depth and
# wire share
# ============================================================================

# A routed layout (CHECK_DEF with CHECK_SPEF) or a placed one (CHECK_DEF
# alone, wires estimated from placement) is timed in one mode at one corner
# against the constraints in CHECK_SDC. The worst path to each of the
# PATH_COUNT worst endpoints is listed, and every endpoint that misses is
# counted in its group.
#
# Groups, by the path's ends: sram_out (from an SRAM), sram_in (into an SRAM),
# port (from or to a pin of the block), cross_module (ends in two units), and
# for both ends in one unit the unit's name (release_sched, repack, reorder,
# parser and so on).

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set count     [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 50}]
set clocked   [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]

proc fail {reason} {
  puts "path_table FAIL  $reason"
  exit 1
}

foreach name {CHECK_DEF CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "no file in $name"
  }
}
if {$clocked && ![file exists $::env(CHECK_SPEF)]} {
  fail "no parasitics $::env(CHECK_SPEF)"
}
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}

# ----------------------------------------------------------------------------
# Views, layout and constraints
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

source $platform/setRC.tcl
if {$clocked} {
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  set wires "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
read_sdc $::env(CHECK_SDC)
set has_tree [expr {[llength [get_nets -quiet -hierarchical clknet*]] > 0 ||
                    [llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Ends and groups
# ----------------------------------------------------------------------------
# A pin of an instance names its unit by the instance's first name part; a
# port has no instance.
proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_property $pin full_name]
  set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
  set cell [get_cells $inst]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  if {[regexp {^(u_[a-z_]+)} $inst -> unit]} {
    return $unit
  }
  return top
}

proc path_group {from to} {
  if {$from eq "sram"} { return sram_out }
  if {$to eq "sram"} { return sram_in }
  if {$from eq "port" || $to eq "port"} { return port }
  if {$from ne $to} { return cross_module }
  return [regsub {^u_} $from {}]
}

# Logic depth counts the cells that the data passes, buffers and inverters
# apart; wire share is the part of the data delay spent between a driver and
# its loads.
proc path_shape {path} {
  set cells 0
  set repeaters 0
  set wire 0.0
  set previous ""
  set first ""
  set last 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} {
      set first $arrival
    }
    set last $arrival
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr repeaters
      } else {
        incr cells
      }
    }
    set previous $arrival
  }
  set total [expr {$last - $first}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  return [list $cells $repeaters $share $total]
}

# Names lose bit indices and the synthesis suffixes, so that one row stands
# for a bus.
proc short_name {name} {
  return [regsub -all {\$_[A-Z0-9_]+} $name {}]
}

# ----------------------------------------------------------------------------
# Every missed endpoint by group
# ----------------------------------------------------------------------------
# The groups that the table always shows; a unit's group joins when it
# misses.
set groups {sram_out sram_in port release_sched repack reorder cross_module}
foreach group $groups {
  set missed($group) 0
  set tns($group) 0.0
  set worst($group) ""
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
foreach path $ends {
  set group [path_group [pin_unit [get_property $path startpoint]] [pin_unit [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {$group ni $groups} {
    lappend groups $group
    set missed($group) 0
    set tns($group) 0.0
    set worst($group) ""
  }
  incr missed($group)
  set tns($group) [expr {$tns($group) + $slack}]
  if {$worst($group) eq "" || $slack < $worst($group)} {
    set worst($group) $slack
  }
}

# The timer returns the worst paths of each clock group; the table takes the
# worst of them all.
set found [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
set ranked {}
foreach path $found {
  lappend ranked [list [get_property $path slack] $path]
}
set worst_paths {}
foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
  lappend worst_paths [lindex $item 1]
}
if {[llength $worst_paths] == 0} {
  fail "no setup path found"
}

puts "path_table  corner $corner, wires $wires, clock tree [expr {$has_tree ? "propagated" : "ideal"}]"
puts "path_table  constraints [file tail [file dirname $::env(CHECK_SDC)]]/[file tail $::env(CHECK_SDC)]"
puts ""
puts [format "%-14s %7s %10s %10s" group missed "worst ps" "tns ps"]
set total_missed 0
foreach group $groups {
  set value [expr {$worst($group) eq "" ? "-" : [format %.1f $worst($group)]}]
  puts [format "%-14s %7d %10s %10.1f" $group $missed($group) $value $tns($group)]
  incr total_missed $missed($group)
}
puts [format "%-14s %7d" all $total_missed]
puts ""

# ----------------------------------------------------------------------------
# The worst paths
# ----------------------------------------------------------------------------
puts [format "%3s %-14s %8s %5s %4s %6s %8s  %s" # group "slack" cells bufs "wire%" "data ps" "start -> end"]
set row 0
foreach path $worst_paths {
  incr row
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set group [path_group [pin_unit $start] [pin_unit $end]]
  lassign [path_shape $path] cells repeaters share total
  puts [format "%3d %-14s %8.1f %5d %4d %6.1f %8.1f  %s -> %s" $row $group [get_property $path slack] \
    $cells $repeaters $share $total [short_name [get_full_name $start]] [short_name [get_full_name $end]]]
}
puts ""
# The worst path into and out of the SRAMs and the block's pins, met or not.
# The timer reuses its path objects, so this comes after the table above.
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk ptp_clk scan_clk}} {
    lappend data_inputs $port
  }
}
puts [format "%-14s %8s %5s %4s %6s %8s  %s" "worst of" "slack" cells bufs "wire%" "data ps" "start -> end"]
foreach {name options} [list sram_in [list -to $sram_inputs] sram_out [list -from $srams] \
                             port_in [list -from $data_inputs] port_out [list -to [all_outputs]]] {
  set found [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$options]
  if {[llength $found] == 0} {
    fail "no setup path for $name"
  }
  set path [lindex [lsort -real -index 0 [lmap item $found {list [get_property $item slack] $item}]] 0 1]
  lassign [path_shape $path] cells repeaters share total
  puts [format "%-14s %8.1f %5d %4d %6.1f %8.1f  %s -> %s" $name [get_property $path slack] $cells $repeaters \
    $share $total [short_name [get_full_name [get_property $path startpoint]]] \
    [short_name [get_full_name [get_property $path endpoint]]]]
}
puts ""
puts "path_table PASS  [llength $worst_paths] paths listed, $total_missed endpoints missed"
