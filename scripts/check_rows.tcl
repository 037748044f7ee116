set design $::env(CHECK_DESIGN)
if {![file readable $design]} {
  error "check_rows: cannot read $design"
}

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
    error "check_rows: $design is neither a database nor a DEF"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc result {name count figure} {
  global failures
  if {$count == 0} {
    puts [format "PASS %-16s %s" $name $figure]
  } else {
    puts [format "FAIL %-16s %s" $name $figure]
    incr failures
  }
}

proc describe {inst} {
  lassign [$inst getLocation] x y
  global dbu
  return [format "%s at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ROWS
# Rows are keyed by their y origin. The top's rows run the die's whole width in the strips
# and the spine, and under each slice its own width, so a y may hold several rows side by side.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
    [$row getSpacing] [$row getOrient] [$site getHeight]]
}
dict for {y segments} $rows {
  set reach -inf
  foreach segment [lsort -integer -index 0 $segments] {
    if {[lindex $segment 0] < $reach} {
      error "check_rows: two rows overlap at y $y"
    }
    set reach [lindex $segment 1]
  }
}

# The row at a cell's y that holds the cell's box, or nothing
proc row_of {y box} {
  global rows
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach segment [dict get $rows $y] {
    if {[$box xMin] >= [lindex $segment 0] && [$box xMax] <= [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}
if {[dict size $rows] == 0} {
  error "check_rows: the design has no rows"
}

# CELLS ON ROWS
# A standard cell must sit on a row, on a site of it and in an orientation that the row's
# own orientation allows. Blocks and macros are left to their own checks.
set flipped_x {MX R180}
set upright {R0 MY}
set cells {}
set blocks {}
set off_row {}
set off_site {}
set wrong_orient {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {BLOCK COVER RING PAD}} {
    lappend blocks $inst
    continue
  }
  if {![$inst isPlaced]} {
    lappend off_row $inst
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set row [row_of $y $box]
  if {![llength $row]} {
    lappend off_row $inst
    continue
  }
  lassign $row row_x0 row_x1 spacing orient height
  if {[$master getHeight] % $height != 0} {
    lappend off_row $inst
    continue
  }
  if {($x - $row_x0) % $spacing != 0} {
    lappend off_site $inst
  }
  set allowed [expr {$orient in {MX R180} ? $flipped_x : $upright}]
  if {[$inst getOrient] ni $allowed} {
    lappend wrong_orient $inst
  }
  lappend cells [list $y [$box xMin] [$box xMax] [$box yMax] $inst]
}
set placed [llength $cells]
result "on rows" [llength $off_row] [format "%d of %d standard cells off every row%s" \
  [llength $off_row] [expr {$placed + [llength $off_row]}] \
  [expr {[llength $off_row] ? ", first [describe [lindex $off_row 0]]" : ""}]]
result "on sites" [llength $off_site] [format "%d cells off their row's site grid%s" \
  [llength $off_site] [expr {[llength $off_site] ? ", first [describe [lindex $off_site 0]]" : ""}]]
result "orientation" [llength $wrong_orient] [format "%d cells turned against their row%s" \
  [llength $wrong_orient] [expr {[llength $wrong_orient] ? ", first [describe [lindex $wrong_orient 0]]" : ""}]]

# OVERLAPS
# Cells of one row are compared with their neighbours along x. A cell taller than one row
# is also compared with the cells of the rows that it covers.
set by_row [dict create]
foreach cell $cells {
  lassign $cell y x0 x1 y1 inst
  set row_height [lindex [dict get $rows $y] 0 4]
  for {set row_y $y} {$row_y < $y1} {incr row_y $row_height} {
    dict lappend by_row $row_y [list $x0 $x1 $inst]
  }
}
set overlaps {}
dict for {y row_cells} $by_row {
  set row_cells [lsort -integer -index 0 $row_cells]
  set reach -1
  set reach_inst {}
  foreach cell $row_cells {
    lassign $cell x0 x1 inst
    if {$x0 < $reach} {
      lappend overlaps [list $reach_inst $inst]
    }
    if {$x1 > $reach} {
      set reach $x1
      set reach_inst $inst
    }
  }
}
result "overlaps" [llength $overlaps] [format "%d pairs of cells overlap%s" [llength $overlaps] \
  [expr {[llength $overlaps] ? ", first [describe [lindex $overlaps 0 0]] and [describe [lindex $overlaps 0 1]]" : ""}]]

# CELLS OVER BLOCKS
set covered {}
foreach inst $blocks {
  set box [$inst getBBox]
  foreach cell $cells {
    lassign $cell y x0 x1 y1 cell_inst
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
      lappend covered $cell_inst
    }
  }
}
result "over blocks" [llength $covered] [format "%d standard cells overlap %d blocks%s" \
  [llength $covered] [llength $blocks] \
  [expr {[llength $covered] ? ", first [describe [lindex $covered 0]]" : ""}]]

puts "check_rows: $placed cells on [dict size $rows] rows, $failures failed"
if {$failures} {
  exit 1
}
