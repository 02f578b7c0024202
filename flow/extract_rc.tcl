# ============================================================================
# extract_rc.tcl
# A routed layout extracted as sign-off extracts it
# ============================================================================
# Run by OpenROAD, not by the router. The router's own extraction reads 8%
# more capacitance in all (a median of 19% more a net) than OpenROAD's with
# the same rules, which sign-off uses, so hold repaired or reported on it
# reads up to 8 ps better than at sign-off. The balanced layout's extraction
# is what the ECO repairs on (ECO_SPEF_DIR), and the final layout's is what
# the own checks and the hand-off views read. The cut layers V1 to V8 take
# the kit's via resistances (setRC.tcl gives them in kohm a cut, and the
# technology LEF gives none). The kit has one set of extraction rules, so SS,
# TT and FF read the same file.

source $::env(FLOW_DIR)/setup.tcl
read_physical_views
set rc_def [expr {[info exists ::env(RC_DEF)] ? $::env(RC_DEF) : "4_balance.def"}]
read_def $results/$rc_def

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
foreach corner {TT FF} {
  file copy -force $spef_dir/SS.spef $spef_dir/$corner.spef
}
puts "RC extraction of $rc_def: [llength [[ord::get_db_block] getNets]] nets, $count cut layers with resistance, written to $spef_dir"
