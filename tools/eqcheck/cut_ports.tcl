# ==============================================================================
# cut_ports.tcl
# Turns top-level output ports of a netlist into wires
# ==============================================================================
#
# tclsh cut_ports.tcl IN.v OUT.v TOP PORT..

lassign $argv in_file out_file top
set ports [lrange $argv 3 end]

set channel [open $in_file]
set text [read $channel]
close $channel

# Header of the top module
set header_start [string first "module $top" $text]
if {$header_start < 0} {
  error "module $top not found in $in_file"
}
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]

foreach port $ports {
  set pattern [string map {\[ \\[ \] \\] . \\.} $port]

  # Remove the name from the port list of the header
  set cut [regsub -all "(\\(|,)\\s*\\\\?$pattern\\s*(?=,|\\))" $header {\1} header]
  if {$cut != 1} {
    error "port $port appears $cut times in the header of $top"
  }
  regsub -all {\(\s*,} $header "(" header
  regsub -all {,\s*,} $header "," header
  regsub -all {,\s*\)} $header ")" header

  # Its declaration becomes a wire
  set declaration {(^|\n)(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?}
  append declaration $pattern {(\s*;)}
  if {![regexp -indices -start $header_end $declaration $text]} {
    error "no output declaration of $port in $top"
  }
  regsub -start $header_end $declaration $text "\\1\\2wire\\3$port\\4" text
}

set text [string replace $text $header_start $header_end $header]
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
