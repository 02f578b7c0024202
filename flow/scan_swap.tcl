# ============================================================================
# scan_swap.tcl
# Every flop replaced by its scan twin
# ============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops without a twin stop the flow
# ----------------------------------------------------------------------------
# The twins have only QN and no reset, so a Q flop or one with an asynchronous
# reset or set cannot be swapped in place.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DFFASR)} $master_name] && [scan_twin $master_name] eq ""} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops swapped in: $swapped"
