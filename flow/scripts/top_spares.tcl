set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The spare groups are added once the flow's global placement has put the merge and the
# register file where they stay, and the scan chains are stitched after them by the places of
# their flops.

# SPARE GROUP
# Two scan flops, two NAND2, two NOR2, two inverters, one AOI22 and one XOR2, all with their
# inputs on one tie-low cell of the group.
set group_cells {
  flop0 SDFHx1 flop1 SDFHx1
  nand0 NAND2x1 nand1 NAND2x1
  nor0 NOR2x1 nor1 NOR2x1
  inv0 INVx1 inv1 INVx1
  aoi0 AOI22x1
  xor0 XOR2x1
}
set tied_pins {D A B A1 A2 B1 B2}
set flavour _ASAP7_75t_L

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set group_area 0.0
foreach {role cell} $group_cells {
  set group_area [expr {$group_area + [area [$db findMaster $cell$flavour]]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

proc add_group {block group x y group_cells tied_pins flavour clock scan_enable} {
  place_inst -name ${group}_tie -cell TIELOx1$flavour -location "$x $y"
  set tie [$block findInst ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {role cell} $group_cells {
    place_inst -name ${group}_$role -cell $cell$flavour -location "$x $y"
    set inst [$block findInst ${group}_$role]
    foreach iterm [$inst getITerms] {
      if {[lsearch -exact $tied_pins [[$iterm getMTerm] getName]] >= 0} {
        $iterm connect $tie_net
      }
    }
    if {[string match SDFH* $cell]} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
    }
    lappend members $inst
  }
  return $members
}

# Middle of a set of cells, in microns
proc centre_of {cells} {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + [microns $cell_x] / [llength $cells]}]
    set y [expr {$y + [microns $cell_y] / [llength $cells]}]
  }
  return [list $x $y]
}

# SITES
# The groups make up 2% of the top's cell area once the clock tree and repair have added
# theirs, about a quarter more than at this step (T5), so they are sized on 1.25 times the cell
# area found here. Four stand beside the merge's drop logic and four beside DROP_COUNT, for
# the late status flag. The other groups lie on the spine's centre line at an even pitch. All
# flops lie in the spine, which is 20 um high, so a pitch under 30 um keeps every flop within
# 25 um of a group.
source [file join [file dirname [info script]] drop_logic.tcl]
lassign [drop_logic $block] drop_count drop_logic
if {[llength $drop_count] == 0 || [llength $drop_logic] == 0} {
  error "spares: DROP_COUNT or the merge's drop logic not found"
}
lassign [centre_of $drop_count] count_x count_y
lassign [centre_of $drop_logic] merge_x merge_y

set spine_low [microns [[[$block findInst u_slice0] getBBox] yMax]]
set spine_high [microns [[[$block findInst u_slice4] getBBox] yMin]]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set width [microns [[$block getDieArea] dx]]

set final_growth 1.25
set groups [expr {round(0.02 * $final_growth * $cell_area / $group_area)}]
set line_groups [expr {max($groups - 8, int(ceil($width / 28.0)))}]
set pitch [expr {$width / $line_groups}]
set sites {}
for {set index 0} {$index < $line_groups} {incr index} {
  lappend sites [expr {($index + 0.5) * $pitch}] $spine_middle
}

# The groups beside the flag's logic keep 3 um off the spine's edges, where the slices'
# abstracts crowd the pins of the rows next to them.
foreach {x y} [list $count_x $count_y $merge_x $merge_y] {
  set y [expr {min(max($y, $spine_low + 7.0), $spine_high - 7.0)}]
  lappend sites [expr {$x - 4.0}] $y [expr {$x + 4.0}] $y $x [expr {$y - 4.0}] $x [expr {$y + 4.0}]
}

set spares {}
set index 0
foreach {x y} $sites {
  lappend spares {*}[add_group $block spare_group$index $x $y $group_cells $tied_pins $flavour $clock $scan_enable]
  incr index
}
global_connect
puts [format "spares: %d groups of %.2f um2, %d on the centre line %.1f um apart, %.1f%% of %.0f um2" \
  $index $group_area $line_groups $pitch [expr {100 * $index * $group_area / $cell_area}] $cell_area]
puts [format "spares: DROP_COUNT at (%.1f, %.1f), the merge's drop logic of %d cells at (%.1f, %.1f)" \
  $count_x $count_y [llength $drop_logic] $merge_x $merge_y]

# LEGALIZE
# The groups are legalized with the rest and then fixed, so that later placement, repair and
# the tree leave them where they are. The gates are also kept from being removed or resized.
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# SCAN CHAINS
source [file join [file dirname [info script]] top_scan.tcl]
