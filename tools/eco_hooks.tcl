# ============================================================================
# eco_hooks.tcl
# laypnr commands of the functional ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# update_netlist pairs registers, macros and ports by name, copies in the
# logic that feeds them differently and removes what no longer serves. New
# cells get a place near their pins that is not yet legal. Returns the count
# of nets whose pins changed.
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Opens, dead ends and rings by metal alone, which the router's DRC does not
# count
proc wiring_faults {} {
  return [check_wiring]
}
