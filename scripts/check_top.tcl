set design $::env(CHECK_DESIGN)
set slice_def $::env(CHECK_SLICE_DEF)
foreach input [list $design $slice_def] {
  if {![file readable $input]} {
    error "check_top: cannot read $input"
  }
}

# TARGETS
set slice_count 8
set channel_limit 12.0
set spine_rows [expr {[info exists ::env(TOP_SPINE_ROWS)] ? $::env(TOP_SPINE_ROWS) : 74}]
set strip_rows 12
set slvt_limit 35.0
set spare_share 2.0
set spare_share_tolerance 0.5
set spare_reach 25.0
set spares_near_merge 6

# DESIGN
switch [file extension $design] {
  .odb {
    read_db $design
  }
  .def {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $design
  }
  default {
    error "check_top: $design is neither a database nor a DEF"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set failures 0
set checks 0
proc result {name ok figure} {
  global failures checks
  incr checks
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc overlaps {box x_min y_min x_max y_max} {
  return [expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}]
}

# Taps, fillers and decaps carry no logic and are left out of every count of cells.
proc physical_only {name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

proc is_slvt {name} {
  return [string match *_ASAP7_75t_SL $name]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# INSTANCES
set slices [dict create]
set cells {}
set flops {}
set spare_members [dict create]
set drop_count_points {}
set cell_area 0.0
set spare_area 0.0
set top_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    if {$master_name eq "lb_slice" && [regexp {^u_slice(\d+)$} $name -> index]} {
      dict set slices $index $inst
    }
    continue
  }
  if {[physical_only $master_name]} {
    continue
  }
  lappend cells $inst
  incr top_slvt [is_slvt $master_name]
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^(spare_group\d+)_} $name -> group]} {
    dict lappend spare_members $group $inst
    set spare_area [expr {$spare_area + [area $master]}]
  } elseif {[$master isSequential] && ![regexp {^ICG} $master_name]} {
    lappend flops $inst
  }
  if {[regexp {^u_regs\.drop_count\[} $name]} {
    lappend drop_count_points [center [$inst getBBox]]
  }
}

# SLICES
# Slices 0 to 3 stand in the south row from west to east and 4 to 7 in the north row, each
# mirrored about the x axis over its partner in the south row. The rows reach both die edges.
set wrong {}
for {set index 0} {$index < $slice_count} {incr index} {
  if {![dict exists $slices $index]} {
    lappend wrong "u_slice$index missing"
  }
}
if {[dict size $slices] != $slice_count} {
  lappend wrong "[dict size $slices] slices"
}
set columns [expr {$slice_count / 2}]
if {[llength $wrong] == 0} {
  for {set column 0} {$column < $columns} {incr column} {
    set south [dict get $slices $column]
    set north [dict get $slices [expr {$column + $columns}]]
    foreach inst [list $south $north] expected {R0 MX} {
      if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
      if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend wrong "[$inst getName] [$inst getPlacementStatus]"
      }
    }
    if {[[$north getBBox] xMin] != [[$south getBBox] xMin]} {
      lappend wrong "[$north getName] not over [$south getName]"
    }
    foreach inst [list $south $north] first [list 0 $columns] {
      if {[[$inst getBBox] yMin] != [[[dict get $slices $first] getBBox] yMin]} {
        lappend wrong "[$inst getName] out of its row"
      }
      if {$column > 0 && [[$inst getBBox] xMin] <= [[[dict get $slices [expr {$first + $column - 1}]] getBBox] xMin]} {
        lappend wrong "[$inst getName] out of order"
      }
    }
  }
  set south_row [[dict get $slices 0] getBBox]
  set north_row [[dict get $slices $columns] getBBox]
  if {[$south_row xMin] != [$die xMin] || [[[dict get $slices [expr {$columns - 1}]] getBBox] xMax] != [$die xMax]} {
    lappend wrong "the rows do not reach both die edges"
  }
  if {!([$die yMin] < [$south_row yMin] && [$south_row yMax] < [$north_row yMin] && [$north_row yMax] < [$die yMax])} {
    lappend wrong "the rows do not leave strips and a spine"
  }
}
set slices_ok [expr {[llength $wrong] == 0}]
result slices $slices_ok [expr {$slices_ok ? [format "%d slices, %d R0 in the south row and %d MX over them, %.3f x %.3f um die" \
  $slice_count $columns $columns [um [$die dx]] [um [$die dy]]] : "wrong: [join [lrange $wrong 0 4] {, }]"}]
if {!$slices_ok} {
  puts "check_top: $checks checks, $failures failed, the rest needs the slices in place"
  exit 1
}

# CHANNELS
# The channels are plain: no rows and no cells of the top.
set widths {}
set channel_boxes {}
foreach first [list 0 $columns] {
  for {set column 1} {$column < $columns} {incr column} {
    set west [[dict get $slices [expr {$first + $column - 1}]] getBBox]
    set east [[dict get $slices [expr {$first + $column}]] getBBox]
    lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
    lappend channel_boxes [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
}
set rows_inside 0
foreach row [$block getRows] {
  foreach box $channel_boxes {
    incr rows_inside [overlaps [$row getBBox] {*}$box]
  }
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach box $channel_boxes {
    incr cells_inside [overlaps [$inst getBBox] {*}$box]
  }
}
set ok [expr {$rows_inside == 0 && $cells_inside == 0}]
foreach width $widths {
  if {$width < 0 || $width > $channel_limit} {
    set ok 0
  }
}
result channels $ok [format "%s um, limit %.0f um; %d rows and %d cells inside" \
  [join [lmap width $widths {format %.3f $width}] ", "] $channel_limit $rows_inside $cells_inside]

# BANDS
set spine_low [$south_row yMax]
set spine_high [$north_row yMin]
set south_strip [expr {[$south_row yMin] - [$die yMin]}]
set north_strip [expr {[$die yMax] - [$north_row yMax]}]

# A cell or row belongs to the band of the die that holds its centre.
proc band {box} {
  global spine_low spine_high south_row north_row
  lassign [center $box] x y
  if {$y < [$south_row yMin]} {
    return south
  }
  if {$y > [$north_row yMax]} {
    return north
  }
  if {$y > $spine_low && $y < $spine_high} {
    return spine
  }
  return elsewhere
}

set in_band [dict create south {} north {} spine {} elsewhere {}]
foreach inst $cells {
  dict lappend in_band [band [$inst getBBox]] $inst
}

# SPINE
set spine_height [expr {$spine_high - $spine_low}]
set offset [expr {($spine_low + $spine_high - [$die yMin] - [$die yMax]) / 2.0}]
set flops_outside 0
foreach inst $flops {
  if {[band [$inst getBBox]] ne "spine"} {
    incr flops_outside
  }
}
set elsewhere [llength [dict get $in_band elsewhere]]
set ok [expr {$spine_height == $spine_rows * $row_height && abs($offset) < $row_height
  && $flops_outside == 0 && $elsewhere == 0}]
result spine $ok [format "%.2f um (%.1f rows, target %d) from y %.2f to %.2f um, %.2f um off the die centre; %d cells, %d flops outside it, %d cells neither in it nor a strip" \
  [um $spine_height] [expr {$spine_height / double($row_height)}] $spine_rows [um $spine_low] [um $spine_high] \
  [um $offset] [llength [dict get $in_band spine]] $flops_outside $elsewhere]

# STRIPS
# They hold only the port buffers and the hold buffers of the port paths. Every descriptor
# and decision port has its buffer in the strip of its own edge.
set strip_cells 0
set others {}
foreach side {south north} {
  foreach inst [dict get $in_band $side] {
    incr strip_cells
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend others [plain_name $inst]
    }
  }
}
set port_count 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(desc|dec)(\d+)_} [$bterm getName] -> - pipeline]} {
    continue
  }
  incr port_count
  set side [expr {$pipeline < $columns ? "south" : "north"}]
  set sides [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {band [[$iterm getInst] getBBox]}]]
  if {$sides ne $side} {
    lappend misplaced [$bterm getName]
  }
}
set ok [expr {$south_strip == $strip_rows * $row_height && $north_strip == $strip_rows * $row_height
  && [llength $others] == 0 && $port_count > 0 && [llength $misplaced] == 0}]
result strips $ok [format "south %.2f um, north %.2f um (target %d rows); %d buffers and %d other cells%s; %d of %d port buffers off their strip%s" \
  [um $south_strip] [um $north_strip] $strip_rows [expr {$strip_cells - [llength $others]}] [llength $others] \
  [expr {[llength $others] ? " ([lindex $others 0])" : ""}] [llength $misplaced] $port_count \
  [expr {[llength $misplaced] ? " ([lindex $misplaced 0])" : ""}]]

# UTILIZATION
# The top's cells and taps over the area of its own rows, for the spine and each strip. The
# placer spreads cells to its density setting, so no band may hold more. The empty rows under
# the slices are left out.
set row_area [dict create south 0.0 north 0.0 spine 0.0 elsewhere 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set side [band $box]
  dict set row_area $side [expr {[dict get $row_area $side] + [um [$box dx]] * [um [$box dy]]}]
}
set used [dict create south 0.0 north 0.0 spine 0.0 elsewhere 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set side [band [$inst getBBox]]
  dict set used $side [expr {[dict get $used $side] + [area $master]}]
}
set density $::env(PLACE_DENSITY)
set total_rows [expr {[dict get $row_area spine] + [dict get $row_area south] + [dict get $row_area north]}]
set total_used [expr {[dict get $used spine] + [dict get $used south] + [dict get $used north]}]
set ok [expr {$total_rows > 0}]
set shares {}
foreach side {spine south north} {
  set share [percent [dict get $used $side] [dict get $row_area $side]]
  lappend shares [format "%s %.1f%%" $side $share]
  if {[dict get $row_area $side] == 0 || $share > 100.0 * $density} {
    set ok 0
  }
}
result utilization $ok [format "%.1f%% of the top's rows (%.0f um2 of cells and taps over %.0f um2 of rows): %s, limit %.0f%% (placement density)" \
  [percent $total_used $total_rows] $total_used $total_rows [join $shares ", "] [expr {100.0 * $density}]]

# SLVT SHARE
# The slice's standard cells are counted from the components of its DEF, which also lists its
# macros.
set file [open $slice_def]
set text [read $file]
close $file
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
set slice_cells 0
set slice_slvt 0
if {$start >= 0 && $end > $start} {
  foreach {match master_name} [regexp -all -inline -line {^\s+- \S+ (\S+)} [string range $text $start $end]] {
    if {[string match *_ASAP7_75t_* $master_name] && ![physical_only $master_name]} {
      incr slice_cells
      incr slice_slvt [is_slvt $master_name]
    }
  }
}
unset text

foreach level {top slice block} {
  switch $level {
    top {
      set slvt $top_slvt
      set all [llength $cells]
    }
    slice {
      set slvt $slice_slvt
      set all $slice_cells
    }
    block {
      set slvt [expr {$top_slvt + $slice_count * $slice_slvt}]
      set all [expr {[llength $cells] + $slice_count * $slice_cells}]
    }
  }
  set share [percent $slvt $all]
  result "SLVT $level" [expr {$all > 0 && $share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d cells, taps, fillers and decaps left out), limit %.0f%%" $share $slvt $all $slvt_limit]
}

# SPARE GROUPS
# A group counts at the centre of its cells. Distances are Manhattan.
set recipe {SDFH 2 NAND2 2 NOR2 2 INV 2 AOI22 1 XOR2 1 TIELO 1}
set incomplete {}
set group_centers {}
dict for {group members} $spare_members {
  set found [dict create]
  set x 0.0
  set y 0.0
  foreach inst $members {
    regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
    dict incr found $kind
    lassign [center [$inst getBBox]] cell_x cell_y
    set x [expr {$x + $cell_x / [llength $members]}]
    set y [expr {$y + $cell_y / [llength $members]}]
  }
  dict for {kind count} $recipe {
    if {![dict exists $found $kind] || [dict get $found $kind] != $count} {
      lappend incomplete $group
      break
    }
  }
  lappend group_centers $x $y
}
set share [percent $spare_area [expr {$cell_area - $spare_area}]]
set ok [expr {[dict size $spare_members] > 0 && [llength $incomplete] == 0
  && abs($share - $spare_share) <= $spare_share_tolerance}]
result "spare groups" $ok [format "%d groups, %.2f um2, %.2f%% of the other %.0f um2 of the top's cells, target %.1f%% +/- %.1f%s" \
  [dict size $spare_members] $spare_area $share [expr {$cell_area - $spare_area}] $spare_share $spare_share_tolerance \
  [expr {[llength $incomplete] ? ", incomplete: [join [lrange $incomplete 0 3] {, }]" : ""}]]

# Spare reach
proc distance_to {x y group_x group_y} {
  return [expr {abs($x - $group_x) + abs($y - $group_y)}]
}

set farthest 0.0
set farthest_flop none
foreach inst $flops {
  lassign [center [$inst getBBox]] x y
  set nearest Inf
  foreach {group_x group_y} $group_centers {
    set nearest [expr {min($nearest, [distance_to $x $y $group_x $group_y])}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [plain_name $inst]
  }
}
set ok [expr {[llength $group_centers] > 0 && [llength $flops] > 0 && [um $farthest] <= $spare_reach}]
result "spare reach" $ok [format "%d flops, farthest %.1f um from a group (%s), limit %.0f um" \
  [llength $flops] [um $farthest] $farthest_flop $spare_reach]

# Spares for the status flag
source [file join [file dirname [info script]] .. flow scripts drop_logic.tcl]
lassign [drop_logic $block] drop_count merge_cells
set merge_points [lmap inst $merge_cells {center [$inst getBBox]}]
set counts {}
set ok [expr {[llength $merge_points] > 0 && [llength $drop_count_points] > 0}]
foreach label {{the drop logic} DROP_COUNT} points [list $merge_points $drop_count_points] {
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / max([llength $points], 1)}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / max([llength $points], 1)}]
  set near 0
  foreach {group_x group_y} $group_centers {
    if {[um [distance_to $x $y $group_x $group_y]] <= $spare_reach} {
      incr near
    }
  }
  lappend counts [format "%d of %s at (%.1f, %.1f)" $near $label [um $x] [um $y]]
  if {$near < $spares_near_merge} {
    set ok 0
  }
}
result "spares at the flag" $ok [format "groups within %.0f um: %s, target %d each" $spare_reach [join $counts ", "] \
  $spares_near_merge]

puts "check_top: $checks checks, $failures failed"
exit [expr {$failures > 0}]
