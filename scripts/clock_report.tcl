# ============================================================================
# clock_report.tcl
# core_clk skew and insertion delay at one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set root     [file dirname [file dirname [file normalize [info script]]]]
# CHECK_SDC_DIR names the folder of a speed grade's mode constraints.
set sdc_dir  [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$root/constraints"}]
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$sdc_dir/dunedin_vxp_func.sdc"}]

set skew_limit      80.0
set insertion_limit 350.0

proc fail {reason} {
  puts "clock_report FAIL  $reason"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# The SRAMs have one typical view, which stands in at every corner. The kit's
# timing groups on output pins are harmless and their warnings are hidden.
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
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  # Clock wires are taken on M5, as the flow plans them
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement, no SPEF given"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Clock gates pass the clock on and are no sinks. SRAM clock pins are sinks,
# though their views hold no register.
if {[llength [get_clocks -quiet core_clk]] == 0} {
  fail "no clock core_clk in $sdc"
}
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "core_clk"} {
        lappend sinks $pin
      }
    }
  }
}
set macro_count [expr {[llength $sinks] - $register_count}]
if {[llength $sinks] == 0} {
  fail "core_clk reaches no register or macro"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Rising arrivals are taken, because the tree holds no inverting stage.
set earliest 1e9
set latest  -1e9
set sum      0.0
set unmeasured 0
foreach pin $sinks {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    incr unmeasured
    continue
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
  set sum [expr {$sum + ($late + $early) / 2.0}]
}
set measured [expr {[llength $sinks] - $unmeasured}]
if {$measured == 0} {
  fail "no arrival at any of [llength $sinks] sinks"
}
set mean      [expr {$sum / $measured}]
set skew      [expr {$latest - $earliest}]
set insertion $latest

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
puts "core_clk at $corner, parasitics $parasitics"
puts [format "%-16s %8d  (%d registers and latches, %d SRAM pins)" sinks $measured $register_count $macro_count]
puts [format "%-16s %8.1f %s  %s" "earliest arrival" $earliest $unit $earliest_pin]
puts [format "%-16s %8.1f %s  %s" "latest arrival" $latest $unit $latest_pin]
puts [format "%-16s %8.1f %s" "mean arrival" $mean $unit]
puts [format "%-16s %8.1f %s  limit %.0f" skew $skew $unit $skew_limit]
puts [format "%-16s %8.1f %s  limit %.0f" insertion $insertion $unit $insertion_limit]

if {$unmeasured > 0} {
  fail "$unmeasured sinks have no core_clk arrival"
}
set failures {}
if {$skew > $skew_limit} {
  lappend failures "skew"
}
if {$insertion > $insertion_limit} {
  lappend failures "insertion"
}
if {[llength $failures] > 0} {
  fail "[join $failures { and }] over the limit at $corner"
}
puts "clock_report PASS  $corner"
