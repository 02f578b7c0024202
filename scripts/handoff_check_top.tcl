# ============================================================================
# handoff_check_top.tcl
# Top netlist holding one instance of the block
# ============================================================================

# The ports and buses are taken from the block's own netlist, so that the top
# asks the view for exactly the pins that integration will connect.
proc write_top_netlist {netlist top} {
  set source [open $netlist]
  set declarations {}
  set names {}
  set in_module 0
  while {[gets $source line] >= 0} {
    if {!$in_module} {
      set in_module [regexp {^module dunedin_vxp\M} $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend names $name
    } elseif {[llength $names] > 0} {
      break
    }
  }
  close $source
  if {[llength $names] == 0} {
    error "no ports of dunedin_vxp found in $netlist"
  }

  set target [open $top w]
  puts $target "module dunedin_vxp_top ([join $names {, }]);"
  puts $target [join $declarations "\n"]
  set connections [lmap name $names { format "    .%s(%s)" $name $name }]
  puts $target "  dunedin_vxp u_block (\n[join $connections ",\n"]\n  );"
  puts $target "endmodule"
  close $target
  return $names
}
