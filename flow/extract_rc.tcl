# ============================================================================
# extract_rc.tcl
# The balanced database extracted as sign-off extracts it, for the ECO
# ============================================================================
# Run by OpenROAD, not by the router. The router's own extraction of the
# speed grade's routed layout reads 8% more capacitance in all (a median of
# 19% more a net) than OpenROAD's extraction with the same rules, which
# sign-off uses. Hold ends that the ECO padded to its 5 ps margin on the
# router's extraction then missed at sign-off: 7 time-of-day inputs by up to
# 3.0 ps in shift at FF (run V). This script reads the balanced layout's DEF,
# gives the cut layers V1 to V8 the kit's via resistances (setRC.tcl gives
# them in kohm a cut; the technology LEF gives none) and writes OpenROAD's
# extraction for the ECO to repair on (ECO_SPEF_DIR). The kit has one set
# of extraction rules, so SS and FF read the same file.

source $::env(FLOW_DIR)/setup.tcl
read_physical_views
read_def $results/4_balance.def

set spef_dir $::env(RC_SPEF_DIR)
set tech [ord::get_db_tech]

set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
set count 0
foreach {- via kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL" || $layer eq ""} {
    error "extract_rc: the technology has no cut layer $via"
  }
  $layer setResistance [expr {$kohm * 1000.0}]
  incr count
}
if {$count == 0} {
  error "extract_rc: no via resistance found in $platform/setRC.tcl"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $spef_dir
write_spef $spef_dir/SS.spef.new
file rename -force $spef_dir/SS.spef.new $spef_dir/SS.spef
file copy -force $spef_dir/SS.spef $spef_dir/FF.spef
puts "RC extraction: [llength [[ord::get_db_block] getNets]] nets, $count cut layers with resistance, written to $spef_dir"
