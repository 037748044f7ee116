# The platform gives M8 and M9 no resistance, and the grid analysis of the final report stops
# without it. The values are those of the extraction rules at the least width.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3

# ROWS UNDER THE SLICES
# The placement check indexes rows by their height above the core's foot and stops with a
# range error on a core whose rows leave bands empty, as the slices' bands are. Each slice gets
# rows of its own width back here, from the row below it to the row above, once every cell,
# tap, filler and rail is in place, so that they hold nothing and the channels stay plain.
set block [ord::get_db_block]
set rows [$block getRows]
set first [lindex $rows 0]
set site [$first getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set taken [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  dict set taken $y 1
}
set core [$block getCoreArea]
lassign [$first getOrigin] first_x first_y
set first_index [expr {($first_y - [$core yMin]) / $row_height}]
set first_orient [$first getOrient]
set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$first_x + int(ceil(([$box xMin] - $first_x) / double($site_width))) * $site_width}]
  set sites [expr {([$box xMax] - $x) / $site_width}]
  for {set index 0} {[$core yMin] + ($index + 1) * $row_height <= [$core yMax]} {incr index} {
    set y [expr {[$core yMin] + $index * $row_height}]
    if {[dict exists $taken $y] || $y + 2 * $row_height <= [$box yMin] || $y >= [$box yMax] + $row_height} {
      continue
    }
    set orient [expr {($index - $first_index) % 2 == 0 ? $first_orient : $other_orient}]
    odb::dbRow_create $block ROW_${index}_[$inst getName] $site $x $y $orient HORIZONTAL $sites $site_width
    incr added
  }
}
puts "final: $added rows added under the slices, [llength [$block getRows]] in all"
