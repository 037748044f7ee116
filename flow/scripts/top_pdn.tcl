set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GEOMETRY
set die [$block getDieArea]
set die_height [microns [$die yMax]]
set strip [microns [[[$block findInst u_slice0] getBBox] yMin]]
# The mesh straps are 0.48 um wide. Every M8 strap is stacked down to the M5 straps of the
# rows, and every M9 strap down to the slices' M6 straps, through landing pads on M6 and M7
# as wide as the strap; those layers allow at most 0.64 um across a wire. At under 0.5 um
# the mesh also keeps the narrow spacing rule of M8 and M9.
set mesh_width 0.48
set mesh_spacing 1.0
set m9_pitch 5.4

# Each stack from M8 down to the M5 straps lands on M6 and M7 pads as wide as the M8 strap,
# which take the M6 tracks under it in the spine. A stepping may narrow the M8 straps by
# TOP_M8_WIDTH. The M8 straps carry current only the few um from an M9 strap to the next
# M5 strap, so their width hardly moves the drop.
set m8_width $mesh_width
if {[info exists ::env(TOP_M8_WIDTH)]} {
  set m8_width $::env(TOP_M8_WIDTH)
}

# TOP GRID
# The top's rows take rails on M1 and M2 and M5 straps, as the slices do. The M8 and M9
# mesh spans the die. Its M8 pitch divides the distance between the two strips evenly into
# steps of at most 8.64 um, so that one pair of M8 straps runs along each strip and three
# cross the spine, the middle one on the die's centre line.
set pair [expr {2 * $m8_width + $mesh_spacing}]
set first_pair [expr {($strip - $pair) / 2}]
set strips_apart [expr {$die_height - $strip}]
set m8_pitch [expr {$strips_apart / (2 * ceil($strips_apart / 2 / 8.64))}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.168 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $mesh_spacing -pitch $m8_pitch -offset $first_pair
# The M9 pairs come every 5.4 um, power and ground straps evenly apart, so that the stacks
# into the slices are as many as the metal of the earlier 1.08 um straps at 10.8 um fed.
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] \
  -pitch $m9_pitch -offset 1.08 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
puts [format "pdn: M8 pairs every %.3f um from y %.3f, M9 pairs every %.2f um" $m8_pitch $first_pair $m9_pitch]

# SLICE GRID
# Over the slices the grid keeps off M7 and M8. Every M9 strap is stacked down to each M6
# strap of a slice that it crosses, on the same supply, so M7 carries only the landing of
# each stack and its tracks stay free between them. pdngen joins parallel straps only by a
# via along their whole length, so no M8 strap is laid over the slices' M6 straps. The
# stack takes the cut pitch of M8 to M9. On V6 pdngen picks bars 0.288 um long, which stand
# only 34 nm apart side by side, so the M9 straps are kept narrow enough for one bar a row.
define_pdn_grid -name slices -macro -cells lb_slice -grid_over_boundary -halo 0
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114
