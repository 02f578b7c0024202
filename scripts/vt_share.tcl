# ============================================================================
# vt_share.tcl
# SLVT share of instances against its limit
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(CHECK_DEF)

set limit_pct 25.0

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic, so they are left out of the count.
array set count {SL 0 L 0 R 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set total [expr {$count(SL) + $count(L) + $count(R) + $count(other)}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%-8s %8s" flavour cells]
foreach {label key} {SLVT SL LVT L RVT R other other} {
  puts [format "%-8s %8d" $label $count($key)]
}
puts [format "%-8s %8d" total $total]

if {$total == 0} {
  puts "vt_share FAIL  no standard cells found"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "vt_share %s  SLVT %.1f %% of %d cells (limit %.0f %%)" $verdict $share $total $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
