# ============================================================================
# extract_vias.tcl
# Extraction of the balanced database with the kit's via resistances
# ============================================================================
# The technology LEF gives the cut layers no resistance, so the flow's own
# extraction counts every via as 0 ohm, while the kit's wire settings
# (setRC.tcl) give V1 to V8 6.3 to 17.2 ohm a cut. On the speed grade's
# first routed layout this left the time-of-day inputs 8 ps short of hold in
# shift at FF against an extraction with via resistance, after the ECO had
# padded them to its 5 ps margin on its own extraction. This script writes
# an extraction with the kit's via resistances for the ECO to repair on
# (ECO_SPEF_DIR). The kit has one set of extraction rules, so SS and FF
# read the same file.

source $::env(FLOW_DIR)/setup.tcl
read_physical_views
read_db $results/4_balance.odb

set spef_dir $::env(VIA_SPEF_DIR)
set tech [ord::get_db_tech]

# The kit gives each via's resistance in kohm a cut; the database wants ohm.
set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
set count 0
foreach {- via kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL" || $layer eq ""} {
    error "extract_vias: the technology has no cut layer $via"
  }
  $layer setResistance [expr {$kohm * 1000.0}]
  puts [format "Via resistance: %s %.1f ohm a cut" $via [expr {$kohm * 1000.0}]]
  incr count
}
if {$count == 0} {
  error "extract_vias: no via resistance found in $platform/setRC.tcl"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $spef_dir
write_spef $spef_dir/SS.spef.new
file rename -force $spef_dir/SS.spef.new $spef_dir/SS.spef
file copy -force $spef_dir/SS.spef $spef_dir/FF.spef
puts "Via extraction: $count cut layers with resistance, written to $spef_dir"
