set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# MACROS
# Each lane holds two table macros, found by their instance names (the database escapes
# the brackets).
set macros [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^lanes\[(\d+)\]\.u_lane\.u_ram([01])\.u_macro$} [string map {\\ ""} [$inst getName]] -> lane half]} {
    dict set macros $lane $half $inst
  }
}
set lanes [dict size $macros]
set macro_master [[dict get $macros 0 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
puts "floorplan: $lanes lanes, macros of $macro_width x $macro_height um"

# AREA
# Flops are counted at the area of the scan flop that replaces them after the floorplan.
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> flop flavour]} {
    set master [$db findMaster [dict get $scan_twin $flop]$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^u_(refresh|update|load|ring|regs)\.} [$inst getName]]} {
    set band_area [expr {$band_area + $area}]
  }
}

# OUTLINE
# The macro row sets the width: per lane two macros facing each other across the channel,
# and neighbouring lanes back to back with nothing between them.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set channel [snap 10.0 $site_width]
set lane_width [snap [expr {2 * $macro_width + $channel}] $site_width]
set width [expr {$lanes * $lane_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {ceil($core_area / $width / (2 * $row_height)) * 2 * $row_height}]

# A stepping that keeps an earlier outline gives its height, which must hold the cells at no
# more than the utilization allowed for it.
if {[info exists ::env(FLOORPLAN_HEIGHT)]} {
  set height $::env(FLOORPLAN_HEIGHT)
  set held_utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
  if {$held_utilization > $::env(FLOORPLAN_UTILIZATION_MAX)} {
    error [format "floorplan: %.1f%% of the held outline, more than %s%%" $held_utilization \
      $::env(FLOORPLAN_UTILIZATION_MAX)]
  }
}
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site [$site getName]
source $::env(MAKE_TRACKS)
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# MACRO ROW
# The band along the spine (north) edge holds the broadcast registers, the refresh map, the
# sweeper, the load accumulators, the ring stage and the register file, at the same density.
set band_height [expr {ceil($band_area / $utilization / $width / (2 * $row_height)) * 2 * $row_height}]
set macro_y [expr {floor(($height - $band_height - $macro_height) / (2 * $row_height)) * 2 * $row_height}]
if {[info exists ::env(FLOORPLAN_MACRO_Y)]} {
  set macro_y $::env(FLOORPLAN_MACRO_Y)
}

# The macros' pins are small squares on M4, which the router reaches only along an M4
# track, so the row is lowered until they lie on the tracks.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set pin_box [lindex [[lindex [[$macro_master findMTerm {waddr_in[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin}]
set macro_y_dbu [expr {round($macro_y * $dbu)}]
set macro_y [expr {($macro_y_dbu - ($macro_y_dbu + $pin_offset) % $track_pitch) / double($dbu)}]
puts [format "floorplan: band %.2f um high for %.0f um2, macro row at y %.2f um" \
  $band_height $band_area $macro_y]

# Half 0 is mirrored so that its pins (on the west edge of the cell) face east, across
# the channel, towards the pins of half 1.
dict for {lane halves} $macros {
  set west_x [expr {$lane * $lane_width}]
  set east_x [expr {$west_x + $lane_width - $macro_width}]
  place_macro -macro_name [[dict get $halves 0] getName] -location "$west_x $macro_y" -orientation MY -exact
  place_macro -macro_name [[dict get $halves 1] getName] -location "$east_x $macro_y" -orientation R0 -exact
  [dict get $halves 0] setPlacementStatus FIRM
  [dict get $halves 1] setPlacementStatus FIRM
}

# TAPS
# Rows stop 1 um short of a macro on every side.
set macro_halo 1.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
