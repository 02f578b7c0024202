# ============================================================================
# pins.tcl
# Port positions on the edges of the L
# ============================================================================

# Sourced by floorplan.tcl, which sets the outline variables used here.

set pin_depth 0.3

# The router takes the notch as an obstruction, so a pin that touches the
# notch breaks end-of-line spacing to it. Pins on the two inner edges stop
# short of the edge by notch_setback.
set notch_setback 0.1

# ----------------------------------------------------------------------------
# Pins spread along a stretch of one edge
# ----------------------------------------------------------------------------
# Edges: west and north are die edges, south too; notch_west is the upright
# inner edge of the notch (die inside to its west), notch_south the level one.
# Pins alternate between the layers given and sit on their tracks.
proc track_positions {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

proc nearest_free_track {tracks target taken} {
  set best ""
  foreach track $tracks {
    if {[dict exists $taken $track]} {
      continue
    }
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}

proc place_edge_pins {ports edge start end layers} {
  global width height elbow_x elbow_y pin_depth notch_setback
  set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set count [llength $ports]
  set along [expr {$edge in {west notch_west} ? "y" : "x"}]
  set taken [dict create]
  set track_lists [dict create]
  foreach layer $layers {
    set wanted {}
    foreach track [track_positions $layer $along] {
      if {$track >= $start * $dbu && $track <= $end * $dbu} {
        lappend wanted $track
      }
    }
    dict set track_lists $layer $wanted
  }

  set index 0
  foreach port $ports {
    set layer  [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {($start + ($index + 0.5) * ($end - $start) / $count) * $dbu}]
    set track  [nearest_free_track [dict get $track_lists $layer] $target $taken]
    if {$track eq ""} {
      error "no free $layer track for $port on $edge"
    }
    dict set taken $track 1
    set position [expr {double($track) / $dbu}]
    set min_width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      west        { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $min_width] }
      notch_west  { set location [list [expr {$elbow_x - $notch_setback - $pin_depth / 2}] $position]; set size [list $pin_depth $min_width] }
      south       { set location [list $position [expr {$pin_depth / 2}]]; set size [list $min_width $pin_depth] }
      north       { set location [list $position [expr {$height - $pin_depth / 2}]]; set size [list $min_width $pin_depth] }
      notch_south { set location [list $position [expr {$elbow_y - $notch_setback - $pin_depth / 2}]]; set size [list $min_width $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# West edge of the southwest tile: fabric egress
# ----------------------------------------------------------------------------
set fabric_ports [concat core_rst_n fab_ready fab_valid [bus_bits fab_side 31 0] [bus_bits fab_data 383 0]]
place_edge_pins $fabric_ports west [expr {$core_south + 1.0}] [expr {$notch_y - 1.0}] {M4 M6}

# ----------------------------------------------------------------------------
# Notch edges: MAC transmit within reach of the elbow
# ----------------------------------------------------------------------------
# The clock root sits at the elbow; the two halves of the word leave on the
# two inner edges, each within mac_reach of the corner.
set mac_reach 60.0
set notch_upright [concat [bus_bits mac_data 383 192] [bus_bits mac_side 31 16] mac_ready]
set notch_level   [concat [bus_bits mac_data 191 0] [bus_bits mac_side 15 0] mac_valid]
place_edge_pins core_clk notch_south [expr {$elbow_x + 0.5}] [expr {$elbow_x + 1.5}] {M5}
place_edge_pins $notch_upright notch_west [expr {$elbow_y + 2.0}] [expr {$elbow_y + $mac_reach}] {M4 M6}
place_edge_pins $notch_level notch_south [expr {$elbow_x + 2.0}] [expr {$elbow_x + $mac_reach}] {M5 M7}

# ----------------------------------------------------------------------------
# South edge of the southeast tile: time of day
# ----------------------------------------------------------------------------
set time_ports [concat ptp_clk ptp_rst_n tod_sync [bus_bits tod_time 79 0]]
place_edge_pins $time_ports south [expr {$elbow_x + 0.38 * $height}] [expr {$elbow_x + 0.62 * $height}] {M5 M7}

# ----------------------------------------------------------------------------
# North edge of the northwest tile: scan
# ----------------------------------------------------------------------------
set scan_ports [concat scan_clk scan_en scan_mode [bus_bits scan_in 15 0] [bus_bits scan_out 15 0]]
place_edge_pins $scan_ports north [expr {0.72 * $height}] [expr {0.92 * $height}] {M5 M7}
