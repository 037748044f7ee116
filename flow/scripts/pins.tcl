set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc bus_width {name} {
  return [llength [get_ports "$name\[*\]"]]
}

# Spreads the ports evenly from x_low to x_high along one edge, west to east, on M5 tracks.
proc place_row {ports x_low x_high y} {
  set track_offset 0.012
  set track_pitch 0.048
  set step [expr {($x_high - $x_low) / [llength $ports]}]
  set x [expr {$x_low + $step / 2}]
  foreach port $ports {
    set track_x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location "$track_x $y" -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# OUTER (SOUTH) EDGE
# Each lane's descriptor and decision link lies under its own pair of macros.
set lanes [bus_width desc_valid]
set lane_width [expr {$die_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [list "desc_valid\[$lane\]" "desc_ready\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "desc_data\[[expr {32 * $lane + $bit}]\]"
  }
  lappend ports "dec_valid\[$lane\]" "dec_ready\[$lane\]"
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend ports "dec_data\[[expr {7 * $lane + $bit}]\]"
  }
  set x_low [expr {$lane * $lane_width}]
  place_row $ports $x_low [expr {$x_low + $lane_width}] 0
}

# SPINE (NORTH) EDGE
# The ring and the scan chains pass from west to east, the way the top threads the lower
# row of slices, with the broadcast, the clocks and the load report between them.
set chains [bus_width scan_in]
set spine_ports [concat \
  ring_in_valid [bus ring_in_data 48] scan_ring_in [bus scan_in $chains] \
  [bus bc_valid 2] [bus bc_row 14] [bus bc_uplink 8] [bus bc_metric 6] [bus bc_local 48] \
  scan_en clk ring_clk rst_n ring_rst_n \
  load_valid [bus load_uplink 4] [bus load_bytes 21] \
  [bus scan_out $chains] scan_ring_out ring_out_valid [bus ring_out_data 48]]

# With SLICE_RING_PINS = middle, each ring input bit stands beside its output bit at the
# middle of the edge, and the other ports are split evenly either side. Every hop of the
# ring between neighbouring slices is then one slice pitch long in both rows, although the
# upper row is mirrored and its ring runs east to west.
if {[info exists ::env(SLICE_RING_PINS)] && $::env(SLICE_RING_PINS) eq "middle"} {
  set ring_pairs [list ring_in_valid ring_out_valid]
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend ring_pairs "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
  }
  set others {}
  foreach port $spine_ports {
    if {$port ni $ring_pairs} {
      lappend others $port
    }
  }
  set west_count [expr {[llength $others] / 2}]
  set spine_ports [concat [lrange $others 0 [expr {$west_count - 1}]] $ring_pairs \
    [lrange $others $west_count end]]
}
place_row $spine_ports 0 $die_width $die_height

if {![all_pins_placed]} {
  error "pins: some ports have no place"
}
