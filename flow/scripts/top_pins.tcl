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

# OUTER EDGES
# A descriptor or decision port lies on the die edge straight over the slice pin that its
# net reaches, on the same M5 track, so its buffer in the strip sits on a straight wire.
set outer 0
foreach port [$block getBTerms] {
  if {![regexp {^(desc|dec)\d_} [$port getName]]} {
    continue
  }
  set slice_pin ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lb_slice"} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "pins: [$port getName] reaches no slice pin"
  }
  set pin_box [$slice_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$pin_box yMin] < [$die yMax] / 2 ? 0 : $die_height}]
  place_pin -pin_name [$port getName] -layer M5 -location "$x $y" -force_to_die_boundary
  incr outer
}
puts "pins: $outer descriptor and decision ports over their slice pins"

# CLOCKS AND RESETS
# They enter on the south edge in the centre channel, which carries the clock trunk to the
# spine. The channel lies between slices 1 and 2. The pins stand 1.92 um apart, or closer on
# M5 tracks where the channel is too narrow for that.
set west_box [[$block findInst u_slice1] getBBox]
set east_box [[$block findInst u_slice2] getBBox]
set channel_middle [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
set channel_width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
set spacing [expr {min(1.92, floor(($channel_width - 1.0) / 3 / 0.048) * 0.048)}]
set x [expr {$channel_middle - 1.5 * $spacing}]
foreach port {rst_n clk ring_clk ring_rst_n} {
  place_pin -pin_name $port -layer M5 -location "$x 0" -force_to_die_boundary
  set x [expr {$x + $spacing}]
}

# SPINE ENDS
# Ports are spread evenly over the height of the spine, from south to north, alternately on
# M4 and M6. The west end takes the lower row's pipelines 0 and 1 and the upper row's 4 and
# 5, the ring, the scan inputs and the scan enable. The east end takes the other four
# pipelines and the scan outputs, which leave slice 7 in the north-east.
set spine_low [expr {[[[$block findInst u_slice0] getBBox] yMax] / double($dbu)}]
set spine_high [expr {[[[$block findInst u_slice4] getBBox] yMin] / double($dbu)}]

proc place_column {ports x y_low y_high} {
  set step [expr {($y_high - $y_low) / [llength $ports]}]
  set y [expr {$y_low + $step / 2}]
  set layers {M4 M6}
  set index 0
  foreach port $ports {
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] -location "$x $y" -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
  }
}

proc feedback {pipeline} {
  return [concat "fb${pipeline}_valid" [bus fb${pipeline}_data 15]]
}

set chains [bus_width scan_in]
set west_ports [concat \
  [bus scan_in $chains] scan_ring_in scan_en [feedback 0] [feedback 1] \
  ring_in_valid ring_in_ready [bus ring_in_data 48] \
  [feedback 4] [feedback 5] ring_out_valid [bus ring_out_data 48]]
set east_ports [concat \
  [feedback 2] [feedback 3] [feedback 6] [feedback 7] [bus scan_out $chains] scan_ring_out]
place_column $west_ports 0 $spine_low $spine_high
place_column $east_ports $die_width $spine_low $spine_high
puts "pins: [llength $west_ports] ports at the west end of the spine, [llength $east_ports] at the east end"

if {![all_pins_placed]} {
  error "pins: some ports have no place"
}
