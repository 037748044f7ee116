# The flow sizes cells for the first time right after this script, before it bars any cell
# itself, so the barred cells are set here.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SLICES
# Slices 0 to 3 form the south row, west to east, and slices 4 to 7 the north row.
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lb_slice" && [regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] slices, expected 8"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# OUTLINE
# The channels are 10 um wide, or TOP_CHANNEL where a stepping sets it, widened to the next
# step that keeps every slice origin on the M5 track pitch, so that the slices' pins land on
# the top's tracks, and the die's width on the row sites, so that the core reaches the east
# slices.
set channel_width 10.0
if {[info exists ::env(TOP_CHANNEL)]} {
  set channel_width $::env(TOP_CHANNEL)
}
set track_pitch [[$tech findLayer M5] getPitch]
set site_width [$site getWidth]
set slice_width_dbu [$slice_master getWidth]
set slice_pitch_dbu [expr {int(ceil(($slice_width_dbu + $channel_width * $dbu) / $track_pitch)) * $track_pitch}]
set first_pitch_dbu $slice_pitch_dbu
while {(3 * $slice_pitch_dbu + $slice_width_dbu) % $site_width != 0} {
  incr slice_pitch_dbu $track_pitch
  if {$slice_pitch_dbu > $first_pitch_dbu + $site_width * $track_pitch} {
    error "floorplan: no slice pitch puts the die's width on the row sites"
  }
}
set slice_pitch [microns $slice_pitch_dbu]
set channel [expr {$slice_pitch - $slice_width}]

# The strips take the port buffers and hold cells, the spine all other logic. A stepping may
# size the spine by TOP_SPINE_ROWS.
set strip_rows 12
set spine_rows 74
if {[info exists ::env(TOP_SPINE_ROWS)]} {
  set spine_rows $::env(TOP_SPINE_ROWS)
}
set strip [expr {$strip_rows * $row_height}]
set spine [expr {$spine_rows * $row_height}]
set width [expr {3 * $slice_pitch + $slice_width}]
set height [expr {2 * ($strip + $slice_height) + $spine}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site [$site getName]
source $::env(MAKE_TRACKS)

set spine_low [expr {$strip + $slice_height}]
set spine_high [expr {$spine_low + $spine}]
puts [format "floorplan: die %.3f x %.3f um, slices %.2f x %.2f um, channels %.3f um" \
  $width $height $slice_width $slice_height $channel]
puts [format "floorplan: strips %.2f um, spine %.2f um" $strip $spine]

# SLICE PLACEMENT
# The north row is mirrored about the x axis, so that each slice's outer edge faces the die
# edge and its spine edge faces the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column * $slice_pitch}]
  place_macro -macro_name [[dict get $slices $column] getName] -location "$x $strip" -orientation R0 -exact
  place_macro -macro_name [[dict get $slices [expr {$column + 4}]] getName] -location "$x $spine_high" \
    -orientation MX -exact
}
dict for {index inst} $slices {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut across the whole width of every channel, so the channels stay plain. The row
# beside each slice is cut too, because the slice's abstract closes M1 and M2 a little beyond
# its outline.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2}] \
  -halo_width_y 0.1

# SCAN FLOPS
# The flops become their scan twins before the regions are drawn, because a swapped flop is
# a new instance and would not be in its group.
source [file join [file dirname [info script]] scan.tcl]

# REGIONS
# The feedback input registers of each end of the spine are held to a box beside their
# ports, because their ports leave them only the rest of the cycle after a 590 ps budget.
# The reset synchronizers and reset registers are held to a small box in the middle of the
# spine, from where the reset registers reach all eight slices, and where spare groups lie
# near their flops. The rest of the top's logic is left to the placer. The legalizer treats
# every region as a fence, so a box round a large unit would keep the clock and repair
# buffers of its flops out.
# A region takes a list of x ranges, each a box from y_low to y_high, since a place on the
# die belongs to one region only and a band must leave out the boxes that it crosses.
proc add_region {block name x_ranges y_low y_high pattern} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach range $x_ranges {
    lassign $range x_low x_high
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
    }
  }
  puts "floorplan: [llength [$group getInsts]] cells in $name"
}

set end_width 8.0
add_region $block feedback_west [list [list 0 $end_width]] $spine_low $spine_high {^pipes\[[0145]\]\.u_fb_in\.}
add_region $block feedback_east [list [list [expr {$width - $end_width}] $width]] $spine_low $spine_high {^pipes\[[2367]\]\.u_fb_in\.}

# A stepping whose slices take their core reset from registers of their own holds each of
# them to a box in the spine right at its slice's rst_n pin, so that the reset reaches the
# slice's output gates within the slice's budget. SLICE_RESET_PATTERN names the register of
# slice %d.
if {[info exists ::env(SLICE_RESET_PATTERN)]} {
  set reset_pin [lindex [[$slice_master findMTerm rst_n] getMPins] 0]
  set pin_box [lindex [$reset_pin getGeometry] 0]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set box_half_width 3.0
  set box_height [expr {4 * $row_height}]
  dict for {index inst} $slices {
    set x [expr {[microns [lindex [$inst getOrigin] 0]] + $pin_x}]
    if {$index < 4} {
      set y_low $spine_low
    } else {
      set y_low [expr {$spine_high - $box_height}]
    }
    add_region $block slice_reset_$index [list [list [expr {$x - $box_half_width}] [expr {$x + $box_half_width}]]] \
      $y_low [expr {$y_low + $box_height}] [format $::env(SLICE_RESET_PATTERN) $index]
  }
}

set spine_middle [expr {($spine_low + $spine_high) / 2}]

# A stepping may hold chosen registers to a band in the middle of the spine, given by its
# height in rows (MIDDLE_BAND_ROWS) and a pattern of instance names (MIDDLE_BAND_PATTERN).
# Registers that serve one slice otherwise settle at the spine's edge beside that slice's
# pins, and their buses to the spine centre then run along the edge rows.
set resets_low [expr {$width / 2 - 3.0}]
set resets_high [expr {$width / 2 + 3.0}]
if {[info exists ::env(MIDDLE_BAND_ROWS)]} {
  set band_half [expr {$::env(MIDDLE_BAND_ROWS) * $row_height / 2}]
  add_region $block middle_band [list [list 0 $resets_low] [list $resets_high $width]] \
    [expr {$spine_middle - $band_half}] [expr {$spine_middle + $band_half}] $::env(MIDDLE_BAND_PATTERN)
}

add_region $block resets [list [list $resets_low $resets_high]] \
  [expr {$spine_middle - 5 * $row_height}] [expr {$spine_middle + 5 * $row_height}] {^u_reset_sync\.}

# With BROADCAST_COLUMNS = 1 each column's broadcast repeaters are held to a band of eight
# rows over their column, BROADCAST_COLUMN_OFFSET rows from the spine's middle, between the
# two slices that they drive, so that the long run from the spine centre takes the cycle
# ahead of them. The band keeps 10 um from the column's sides, clear of the boxes at the
# spine's ends and its centre, and is no larger than the repeaters need, because the placer
# keeps every other cell out of it.
proc column_pattern {column} {
  set parts {}
  foreach {field width} {valid 2 row 14 uplink 8 metric 6 local 48} {
    set indices {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend indices [expr {$column * $width + $bit}]
    }
    lappend parts "column_${field}\\\[([join $indices |])\\\]"
  }
  return "^u_bcast\\.([join $parts |])\\$"
}

if {[info exists ::env(BROADCAST_COLUMNS)] && $::env(BROADCAST_COLUMNS)} {
  set band_middle [expr {$spine_middle + $::env(BROADCAST_COLUMN_OFFSET) * $row_height}]
  for {set column 0} {$column < 4} {incr column} {
    set x_low [expr {$column * $slice_pitch + 10.0}]
    set x_high [expr {$column * $slice_pitch + $slice_width - 10.0}]
    add_region $block broadcast_column_$column [list [list $x_low $x_high]] \
      [expr {$band_middle - 4 * $row_height}] [expr {$band_middle + 4 * $row_height}] [column_pattern $column]
  }
}
