# ============================================================================
# route.tcl
# Global route, repair, detailed route and row fill
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start {SS FF}
read_db $results/3_cts.odb
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# No layer keeps a reserve. At most a third of any layer is used, and the only
# edges over capacity were at the elbow corner, where the core_clk root and the
# first MAC pins meet the notch: a cut of 0.1 on M2 alone left two of them
# over, and cuts of 0.3 to 0.5 on M2, M4 and M6 left 1,970 tracks over in the
# bank channels. Detailed routing is clean in under 20 s without a reserve.
set_global_routing_layer_adjustment M2-M7 0.0

global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit has no antenna rules and no diode cell, so repair runs only if the
# check ever finds something.
set antenna_violations [check_antennas -report_file $reports/4_route_antenna.rpt]
if {$antenna_violations > 0} {
  set diode ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        set diode [$master getName]
      }
    }
  }
  if {$diode eq ""} {
    error "$antenna_violations antenna violations and no diode cell"
  }
  repair_antennas $diode
  check_antennas -report_file $reports/4_route_antenna.rpt
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage 4_1_grt {SS FF}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/4_route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Row fill
# ----------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The DEF and database are written ahead of extraction, which drops the
# router's patches.
write_stage 4_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_route.spef
read_spef $results/4_route.spef
report_stage 4_route {SS FF}
