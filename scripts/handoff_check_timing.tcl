# ============================================================================
# handoff_check_timing.tcl
# Port timing of the block against its Liberty view
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set handoff   $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)
set corner    $::env(CORNER)
set side      $::env(CHECK_SIDE)
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 5.0}]
set view_lib  [expr {[info exists ::env(CHECK_LIB)] && $::env(CHECK_LIB) ne ""
                     ? $::env(CHECK_LIB) : "$handoff/dunedin_vxp_$corner.lib"}]
set netlist   $handoff/dunedin_vxp.v
set views_sdc $handoff/dunedin_vxp_views.sdc

proc fail {reason} {
  puts "handoff_check_timing FAIL  $reason"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
if {$side ni {block view}} {
  fail "side $side is not block or view"
}
foreach file [list $netlist $views_sdc $handoff/dunedin_vxp_$corner.spef $view_lib] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $check_dir
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Port constraints of the views SDC
# ----------------------------------------------------------------------------
# Every port keeps its clock, but its delay is set to 0 against the clock
# port, so that slack at a port reads the same on the flat block and on the
# Liberty cell. The reference pins of the views SDC lie inside the block and
# would shift the flat side by the tree's latency.
set port_clock [dict create]
set excepted [dict create]
set clock_lines {}
set block_lines {}
set source [open $views_sdc]
set text [string map {"\\\n" " "} [read $source]]
close $source
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
         $line -> direction clock port]} {
    dict set port_clock $port [list $direction $clock]
    continue
  }
  lappend block_lines $line
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_case_analysis)} $line]
      || ([string match set_timing_derate* $line] && ![string match *get_lib_cells* $line])} {
    lappend clock_lines $line
  }
  if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)} $line]} {
    foreach {-> port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
      dict set excepted $port 1
    }
  }
}
if {[dict size $port_clock] == 0} {
  fail "no port delays found in $views_sdc"
}

proc write_port_sdc {file lines port_clock} {
  set target [open $file w]
  puts $target [join $lines "\n"]
  dict for {port entry} $port_clock {
    lassign $entry direction clock
    puts $target "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
  }
  close $target
}

# ----------------------------------------------------------------------------
# Design of this side
# ----------------------------------------------------------------------------
# The flat side is the routed netlist with the kit's views and the corner's
# parasitics under every constraint of the views SDC. The view side is a top
# that holds one instance of the Liberty cell and takes clocks, loads, case
# analysis and the global derates. The cell's tables hold no derate, so the
# top must derate the cell as any other (without the global derates its
# clock-to-output came out 5% short at SS).
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}

if {$side eq "block"} {
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  read_verilog $netlist
  link_design dunedin_vxp
  read_spef $handoff/dunedin_vxp_$corner.spef
  set port_sdc $check_dir/ports_block_$corner.sdc
  write_port_sdc $port_sdc $block_lines $port_clock
} else {
  read_lef $handoff/dunedin_vxp.lef
  read_liberty $view_lib
  source [file join [file dirname [info script]] handoff_check_top.tcl]
  set top_netlist $check_dir/dunedin_vxp_top.v
  write_top_netlist $netlist $top_netlist
  read_verilog $top_netlist
  link_design dunedin_vxp_top
  set port_sdc $check_dir/ports_view_$corner.sdc
  write_port_sdc $port_sdc $clock_lines $port_clock
}
read_sdc $port_sdc

# ----------------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------------
# A port without a path on this side is kept as "none", so that an arc on one
# side only is a mismatch. The timer reads a slack of 0 at a port that drives
# nothing, so such a port is found by its net, which bears the port's name in
# the written netlist.
proc port_has_paths {port} {
  global side
  if {$side eq "block"} {
    set net [get_nets -quiet $port]
    return [expr {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 0}]
  }
  set pin [get_pins -quiet u_block/$port]
  if {[llength $pin] == 0} {
    return 0
  }
  return [expr {[llength [get_timing_edges -to $pin]] + [llength [get_timing_edges -from $pin]] > 0}]
}

proc port_slack {port kind} {
  if {![port_has_paths $port]} {
    return none
  }
  set slack [get_property [get_ports $port] slack_$kind]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f $slack]
}

set table_file $check_dir/slack_${side}_$corner.txt
set table [open $table_file w]
dict for {port entry} $port_clock {
  puts $table "$port [lindex $entry 0] [lindex $entry 1] [port_slack $port max] [port_slack $port min]"
}
close $table
puts "handoff_check_timing: $side at $corner, [dict size $port_clock] ports, slack in [file tail $table_file]"

if {$side eq "block"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison with the flat block
# ----------------------------------------------------------------------------
# With zero port delays, the setup slack of an input is the period less the
# uncertainty and its setup arc, and likewise for the other arcs, so a
# difference in slack is the error of the arc. The reset pins are bounded by
# set_max_delay -ignore_clock_latency, which a Liberty arc cannot hold, so
# ports under a path exception are listed and not compared.
set block_file $check_dir/slack_block_$corner.txt
if {![file readable $block_file]} {
  fail "$block_file is missing, time the flat block at $corner first"
}
set block [dict create]
set source [open $block_file]
while {[gets $source line] >= 0} {
  lassign $line port direction clock max min
  dict set block $port [list $max $min]
}
close $source

set rows {}
set mismatches 0
set compared 0
dict for {port entry} $port_clock {
  lassign $entry direction clock
  if {![dict exists $block $port]} {
    lappend rows [list 1e9 $port $direction - - - "missing on the flat side"]
    incr mismatches
    continue
  }
  lassign [dict get $block $port] block_max block_min
  set view_max [port_slack $port max]
  set view_min [port_slack $port min]
  foreach kind {max min} block_slack [list $block_max $block_min] view_slack [list $view_max $view_min] {
    set arc [expr {$direction eq "input" ? ($kind eq "max" ? "setup" : "hold") \
                                         : ($kind eq "max" ? "clock-to-out max" : "clock-to-out min")}]
    if {$block_slack eq "none" && $view_slack eq "none"} {
      continue
    }
    if {[dict exists $excepted $port]} {
      lappend rows [list -1 $port $arc $block_slack $view_slack - "path exception, not compared"]
      continue
    }
    if {$block_slack eq "none" || $view_slack eq "none"} {
      lappend rows [list 1e9 $port $arc $block_slack $view_slack - "arc on one side only"]
      incr mismatches
      continue
    }
    incr compared
    set difference [expr {$view_slack - $block_slack}]
    set note ""
    if {abs($difference) > $tolerance} {
      set note "off by more than $tolerance ps"
      incr mismatches
    }
    lappend rows [list [expr {abs($difference)}] $port $arc $block_slack $view_slack \
                    [format %+.2f $difference] $note]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $check_dir/compare_$corner.rpt
set out [open $report w]
set header [format "%-18s %-17s %10s %10s %9s  %s" port arc "flat" "view" "view-flat" ""]
foreach channel [list stdout $out] {
  puts $channel "Slack (ps) at each port with zero port delays, $corner: flat block against [file tail $view_lib]"
  puts $channel $header
}
set ranked [lsort -real -decreasing -index 0 $rows]
set shown 0
foreach row $ranked {
  lassign $row size port arc block_slack view_slack difference note
  set line [format "%-18s %-17s %10s %10s %9s  %s" $port $arc $block_slack $view_slack $difference $note]
  puts $out $line
  if {$shown < 8} {
    puts $line
    incr shown
  }
}
close $out

if {$mismatches > 0} {
  fail "$corner: $mismatches of [llength $rows] port arcs differ from the flat block by more than $tolerance ps (see [file tail $report])"
}
puts "handoff_check_timing PASS  $corner: $compared port arcs within $tolerance ps of the flat block"
