set stage $::env(CHECK_STAGE)
set design $::env(CHECK_DESIGN)
if {$stage ni {floorplan place}} {
  error "check_floorplan: unknown stage $stage"
}
if {![file readable $design]} {
  error "check_floorplan: cannot read $design"
}

# TARGETS
set target_min_layer M2
set target_max_layer M6
set target_utilization 54.0
set utilization_tolerance 1.0
set macro_halo 1.0
set macro_channel 10.0
set channel_tolerance 0.5
set chain_imbalance 2
set spare_reach 25.0
set spare_share 2.0
set spare_share_tolerance 0.5
set spares_near_pick 4
set ring_centre_pitches 3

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
    error "check_floorplan: $design is neither a database nor a DEF"
  }
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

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

proc is_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# Returns buf or inv for the cells that a scan or clock net may pass through, else nothing.
proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buf
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inv
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net seen through buffers and inverters, as triples of pin, port and whether
# an odd number of inverters lies between. Exactly one of pin and port is NULL.
proc loads_through_repeaters {net} {
  set loads {}
  set pending [list $net 0]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads NULL $bterm $inverted
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind [$inst getMaster]]
      if {$kind eq ""} {
        lappend loads $iterm NULL $inverted
      } else {
        lappend pending [output_net $inst] [expr {$kind eq "inv" ? !$inverted : $inverted}]
      }
    }
  }
  return $loads
}

# INSTANCES
set macros {}
set scan_flops {}
set plain_flops {}
set clock_gates {}
set spare_members [dict create]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^(spare_group\d+)_} $name -> group]} {
    dict lappend spare_members $group $inst
    set spare_area [expr {$spare_area + [area $master]}]
  }
  if {[regexp {^ICG} [$master getName]]} {
    lappend clock_gates $inst
  } elseif {[regexp {^SDF} [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential]} {
    lappend plain_flops $inst
  }
}

# Both flops of every two-flop synchronizer, found by the register names of its wrapper
set sync_prefixes [dict create]
foreach inst [concat $plain_flops $scan_flops] {
  if {[regexp {^(.*)\.first_stage(\[\d+\])?\$} [plain_name $inst] -> prefix]} {
    dict set sync_prefixes $prefix 1
  }
}
set synchronizer_flops [dict create]
foreach inst [concat $plain_flops $scan_flops] {
  if {[regexp {^(.*)\.(first_stage|q)(\[\d+\])?\$} [plain_name $inst] -> prefix]
      && [dict exists $sync_prefixes $prefix]} {
    dict set synchronizer_flops $inst 1
  }
}

# UTILIZATION
# Counted at the floorplan as cells, taps and macros over the core. Placement adds the spare
# groups and repair buffers, so the placed figure is not held to the target.
if {$stage eq "floorplan"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set setting $::env(CORE_UTILIZATION)
  set ok [expr {$setting == $target_utilization
    && abs($utilization - $target_utilization) <= $utilization_tolerance}]
  result utilization $ok [format "%.1f%% of %.0f um2 (cells, taps and macros), setting %s%%, target %.0f%% +/- %.0f" \
    $utilization $core_area $setting $target_utilization $utilization_tolerance]
}

# MACRO ROW
set lanes 0
while {[$block findBTerm "desc_valid\[$lanes\]"] ne "NULL"} {
  incr lanes
}
set pairs [dict create]
foreach inst $macros {
  if {[regexp {^lanes\[(\d+)\]\.u_lane\.u_ram([01])\.u_macro$} [plain_name $inst] -> lane half]} {
    dict set pairs $lane $half $inst
  }
}
set row_y [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
set ok [expr {$lanes > 0 && [llength $macros] == 2 * $lanes && [dict size $pairs] == $lanes && [llength $row_y] == 1}]
set previous_x -1
for {set lane 0} {$ok && $lane < $lanes} {incr lane} {
  if {![dict exists $pairs $lane 0] || ![dict exists $pairs $lane 1]} {
    set ok 0
    break
  }
  set west [[dict get $pairs $lane 0] getBBox]
  set east [[dict get $pairs $lane 1] getBBox]
  if {[$west xMin] <= $previous_x || [$east xMin] <= [$west xMin]} {
    set ok 0
  }
  set previous_x [$east xMin]
  foreach inst [dict values [dict get $pairs $lane]] {
    if {![is_placed $inst] || [$inst getPlacementStatus] eq "PLACED"} {
      set ok 0
    }
  }
}
result "macro row" $ok [format "%d macros for %d lanes at y %s um, fixed, lane 0 west" \
  [llength $macros] $lanes [join [lmap y $row_y {format %.2f [um $y]}] ", "]]

# MACRO ORIENTATION
# Half 0 is mirrored and half 1 is not, so the signal pins of both face the channel.
set wrong {}
dict for {lane halves} $pairs {
  dict for {half inst} $halves {
    set expected [expr {$half == 0 ? "MY" : "R0"}]
    lassign [center [$inst getBBox]] macro_x
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [center [$iterm getBBox]] x
      set pin_x [expr {$pin_x + $x}]
      incr pins
    }
    set facing [expr {$pins > 0 && ($half == 0 ? $pin_x / $pins > $macro_x : $pin_x / $pins < $macro_x)}]
    if {[$inst getOrient] ne $expected || !$facing} {
      lappend wrong "[plain_name $inst] [$inst getOrient]"
    }
  }
}
set ok [expr {[dict size $pairs] > 0 && [llength $wrong] == 0}]
result "macro orientation" $ok [expr {$ok ? "half 0 MY and half 1 R0 in every lane, pins facing the channel" \
  : "wrong: [join $wrong {, }]"}]

# CHANNELS
set widths {}
dict for {lane halves} $pairs {
  if {[dict size $halves] == 2} {
    set west [[dict get $halves 0] getBBox]
    set east [[dict get $halves 1] getBBox]
    lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
  }
}
set ok [expr {[llength $widths] == $lanes && $lanes > 0}]
foreach width $widths {
  if {abs($width - $macro_channel) > $channel_tolerance} {
    set ok 0
  }
}
result "macro channels" $ok [format "%s um between the halves of each lane, target %.1f +/- %.1f" \
  [join [lmap width $widths {format %.2f $width}] ", "] $macro_channel $channel_tolerance]

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set rows_inside 0
set cells_inside {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
      incr rows_inside
    }
  }
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [is_placed $cell] && [overlaps [$cell getBBox] {*}$keepout]} {
      lappend cells_inside [plain_name $cell]
    }
  }
}
set ok [expr {[llength $macros] > 0 && $rows_inside == 0 && [llength $cells_inside] == 0}]
result keep-outs $ok [format "%.1f um around %d macros, %d rows and %d cells inside%s" $macro_halo \
  [llength $macros] $rows_inside [llength $cells_inside] \
  [expr {[llength $cells_inside] ? " ([lindex $cells_inside 0])" : ""}]]

# PIN SIDES
# Descriptors and decisions face the die edge (south), everything else the spine (north).
set counts [dict create south 0 north 0]
set wrong {}
foreach bterm $signal_ports {
  set name [$bterm getName]
  set side [expr {[regexp {^(desc|dec)_} $name] ? "south" : "north"}]
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED NULL}} {
    lappend wrong "$name unplaced"
  } elseif {$side eq "south" ? [$box yMin] != [$die yMin] : [$box yMax] != [$die yMax]} {
    lappend wrong "$name off the $side edge"
  } else {
    dict incr counts $side
  }
}
set ok [expr {[llength $signal_ports] > 0 && [llength $wrong] == 0}]
result "pin sides" $ok [format "%d south, %d north%s" [dict get $counts south] [dict get $counts north] \
  [expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 4] {, }]" : ""}]]

# PIN ORDER
# Each lane's descriptor and decision pins lie under its own macros, lanes in order from the
# west. On the spine edge the ring and scan inputs lie west of their outputs. With
# SLICE_RING_PINS = middle the ring's bits stand instead in pairs, each input beside its
# output, in a block at the middle of the edge, and only the scan ports keep the rule.
set ring_middle [expr {[info exists ::env(SLICE_RING_PINS)] && $::env(SLICE_RING_PINS) eq "middle"}]
set ordered_inputs [expr {$ring_middle ? {^(scan_in|scan_ring_in)} : {^(ring_in_|scan_in|scan_ring_in)}}]
set ordered_outputs [expr {$ring_middle ? {^(scan_out|scan_ring_out)} : {^(ring_out_|scan_out|scan_ring_out)}}]
set lane_width [expr {[$die dx] / double(max($lanes, 1))}]
set wrong {}
set west_inputs -1
set east_outputs [$die xMax]
foreach bterm $signal_ports {
  set name [$bterm getName]
  lassign [center [$bterm getBBox]] x
  set lane -1
  if {[regexp {^(desc|dec)_(valid|ready)\[(\d+)\]$} $name -> - - bit]} {
    set lane $bit
  } elseif {[regexp {^desc_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 32}]
  } elseif {[regexp {^dec_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 7}]
  } elseif {[regexp $ordered_inputs $name]} {
    set west_inputs [expr {max($west_inputs, $x)}]
  } elseif {[regexp $ordered_outputs $name]} {
    set east_outputs [expr {min($east_outputs, $x)}]
  }
  if {$lane >= 0 && ($x < $lane * $lane_width || $x > ($lane + 1) * $lane_width)} {
    lappend wrong $name
  }
}
set ok [expr {$lanes > 0 && [llength $wrong] == 0 && $west_inputs >= 0 && $west_inputs < $east_outputs}]
set figure [format "lane pins under their lanes%s, %s inputs to %.2f um, outputs from %.2f um" \
  [expr {[llength $wrong] ? " except [join [lrange $wrong 0 4] {, }]" : ""}] \
  [expr {$ring_middle ? "scan" : "ring and scan"}] [um $west_inputs] [um $east_outputs]]

# Ring pairs
# Pairs are judged by their neighbours in the west-to-east order of the spine edge's pins, and
# the centring by the mean pitch of that edge.
if {$ring_middle} {
  set spine_pins {}
  foreach bterm $signal_ports {
    if {[[$bterm getBBox] yMax] == [$die yMax]} {
      lappend spine_pins [list [lindex [center [$bterm getBBox]] 0] [$bterm getName]]
    }
  }
  set spine_pins [lsort -real -index 0 $spine_pins]
  set place [dict create]
  set index 0
  foreach pin $spine_pins {
    dict set place [lindex $pin 1] $index
    incr index
  }
  set pairs [list ring_in_valid ring_out_valid]
  set width 0
  while {[$block findBTerm "ring_in_data\[$width\]"] ne "NULL"} {
    lappend pairs "ring_in_data\[$width\]" "ring_out_data\[$width\]"
    incr width
  }
  set parted {}
  set ring_x {}
  foreach {input output} $pairs {
    if {![dict exists $place $input] || ![dict exists $place $output]
        || abs([dict get $place $input] - [dict get $place $output]) != 1} {
      lappend parted $input
      continue
    }
    foreach name [list $input $output] {
      lappend ring_x [lindex $spine_pins [dict get $place $name] 0]
    }
  }
  set pitch [expr {[$die dx] / double(max([llength $spine_pins], 1))}]
  set offset Inf
  if {[llength $ring_x]} {
    set ring_west [tcl::mathfunc::min {*}$ring_x]
    set ring_east [tcl::mathfunc::max {*}$ring_x]
    set offset [expr {($ring_west + $ring_east - [$die xMin] - [$die xMax]) / 2.0}]
  }
  set centred [expr {abs($offset) <= $ring_centre_pitches * $pitch}]
  if {[llength $parted] || !$centred} {
    set ok 0
  }
  append figure [format "; %d of %d ring pairs side by side%s" [expr {[llength $pairs] / 2 - [llength $parted]}] \
    [expr {[llength $pairs] / 2}] [expr {[llength $parted] ? " (parted: [join [lrange $parted 0 3] {, }])" : ""}]]
  if {[llength $ring_x]} {
    append figure [format ", block from %.2f to %.2f um, %.2f um (%.1f pitches of %.3f um) off the edge's centre, limit %d pitches" \
      [um $ring_west] [um $ring_east] [um $offset] [expr {$offset / $pitch}] [um $pitch] $ring_centre_pitches]
  }
}
result "pin order" $ok $figure

# ROUTING LAYERS
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set min_level [[$tech findLayer $target_min_layer] getRoutingLevel]
set max_level [[$tech findLayer $target_max_layer] getRoutingLevel]
set pin_layers [dict create]
set ok [expr {$min_layer eq $target_min_layer && $max_layer eq $target_max_layer}]
foreach bterm $signal_ports {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict set pin_layers [$layer getName] 1
      if {[$layer getRoutingLevel] < $min_level || [$layer getRoutingLevel] > $max_level} {
        set ok 0
      }
    }
  }
}
result "routing layers" $ok [format "%s to %s, pins on %s, target %s to %s" $min_layer $max_layer \
  [join [dict keys $pin_layers] ", "] $target_min_layer $target_max_layer]

# FULL SCAN
set others {}
foreach inst $plain_flops {
  if {![dict exists $synchronizer_flops $inst]} {
    lappend others [plain_name $inst]
  }
}
set scan_synchronizers 0
foreach inst $scan_flops {
  if {[dict exists $synchronizer_flops $inst]} {
    incr scan_synchronizers
  }
}
set ok [expr {[llength $scan_flops] > 0 && [dict size $synchronizer_flops] > 0
  && [llength $others] == 0 && $scan_synchronizers == 0}]
result "full scan" $ok [format "%d scan flops, %d synchronizer flops (%d of them scan flops), %d other flops%s" \
  [llength $scan_flops] [dict size $synchronizer_flops] $scan_synchronizers [llength $others] \
  [expr {[llength $others] ? " ([lindex $others 0])" : ""}]]

# SCAN ENABLE
# Every scan flop and every clock gate takes scan_en, through buffers only.
set enabled [dict create]
set inverted_enables 0
foreach {pin port inverted} [loads_through_repeaters [[$block findBTerm scan_en] getNet]] {
  if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "SE"} {
    continue
  }
  if {$inverted} {
    incr inverted_enables
  } else {
    dict set enabled [$pin getInst] 1
  }
}
set missing 0
foreach inst [concat $scan_flops $clock_gates] {
  if {![dict exists $enabled $inst]} {
    incr missing
  }
}
set ok [expr {[llength $scan_flops] > 0 && $missing == 0 && $inverted_enables == 0}]
result "scan enable" $ok [format "%d scan flops and %d clock gates, %d not on scan_en, %d inverted" \
  [llength $scan_flops] [llength $clock_gates] $missing $inverted_enables]

if {$stage eq "floorplan"} {
  puts "check_floorplan: $checks checks, $failures failed"
  exit [expr {$failures > 0}]
}

# CLOCK DOMAINS
# Each flop takes the clock port that reaches its clock pin through buffers and clock gates.
set domain [dict create]
foreach clock {clk ring_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend domain $inst $clock
        }
        continue
      }
      lappend pending [output_net $inst]
    }
  }
}

# CHAINS
# A chain runs from its input port through the SI and QN pins of its flops, with buffers and
# inverters between them, to the output port of the same index.
set ports [list]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  lappend ports "scan_in\[$chains\]" "scan_out\[$chains\]" clk
  incr chains
}
lappend ports scan_ring_in scan_ring_out ring_clk

set on_chain [dict create]
set broken {}
set mixed {}
set synchronizers_on_chain 0
set lengths [dict create]
foreach {input output clock} $ports {
  set net [[$block findBTerm $input] getNet]
  set length 0
  while 1 {
    set successors {}
    foreach {pin port inverted} [loads_through_repeaters $net] {
      if {$port ne "NULL" ? [regexp {^scan_(ring_)?out} [$port getName]] : [[$pin getMTerm] getName] eq "SI"} {
        lappend successors $pin $port
      }
    }
    if {[llength $successors] != 2} {
      lappend broken "$input after $length flops: [expr {[llength $successors] / 2}] next"
      break
    }
    lassign $successors pin port
    if {$port ne "NULL"} {
      if {[$port getName] ne $output} {
        lappend broken "$input ends at [$port getName]"
      }
      break
    }
    set flop [$pin getInst]
    if {[dict exists $on_chain $flop]} {
      lappend broken "$input meets [plain_name $flop] again"
      break
    }
    dict set on_chain $flop $input
    incr length
    if {[dict exists $synchronizer_flops $flop]} {
      incr synchronizers_on_chain
    }
    if {![dict exists $domain $flop] || [dict get $domain $flop] ne $clock} {
      lappend mixed "[plain_name $flop] on $input"
    }
    set net [[$flop findITerm QN] getNet]
  }
  dict set lengths $input $length
}
set off_chain 0
foreach flop $scan_flops {
  if {![dict exists $on_chain $flop]} {
    incr off_chain
  }
}
set ok [expr {$chains > 0 && [llength $broken] == 0 && $off_chain == 0}]
result "scan chains" $ok [format "%d chains on clk and 1 on ring_clk, %d of %d scan flops on them, %d off%s" \
  $chains [dict size $on_chain] [llength $scan_flops] $off_chain \
  [expr {[llength $broken] ? ", broken: [join [lrange $broken 0 3] {; }]" : ""}]]

set ok [expr {[dict size $on_chain] > 0 && [llength $mixed] == 0 && $synchronizers_on_chain == 0}]
result "chain clocks" $ok [format "%d flops off their chain's clock, %d synchronizer flops on chains%s" \
  [llength $mixed] $synchronizers_on_chain [expr {[llength $mixed] ? " ([lindex $mixed 0])" : ""}]]

set core_lengths [lrange [dict values $lengths] 0 end-1]
set spread -1
if {$chains > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
}
result "chain balance" [expr {$spread >= 0 && $spread <= $chain_imbalance}] \
  [format "clk chains of %s flops, spread %d, target %d; ring_clk chain of %d" [join $core_lengths ", "] \
    $spread $chain_imbalance [dict get $lengths scan_ring_in]]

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
    dict incr found [string map {SDFHx SDFH} $kind]
    lassign [center [$inst getBBox]] cell_x cell_y
    set x [expr {$x + $cell_x / [llength $members]}]
    set y [expr {$y + $cell_y / [llength $members]}]
  }
  dict for {kind count} $recipe {
    if {![dict exists $found $kind] || [dict get $found $kind] != $count || ![is_placed [lindex $members 0]]} {
      lappend incomplete $group
      break
    }
  }
  lappend group_centers $x $y
}
set share [expr {100.0 * $spare_area / max($cell_area - $spare_area, 1.0)}]
set ok [expr {[dict size $spare_members] > 0 && [llength $incomplete] == 0
  && abs($share - $spare_share) <= $spare_share_tolerance}]
result "spare groups" $ok [format "%d groups, %.2f%% of the other cells' area, target %.1f%% +/- %.1f%s" \
  [dict size $spare_members] $share $spare_share $spare_share_tolerance \
  [expr {[llength $incomplete] ? ", incomplete: [join [lrange $incomplete 0 3] {, }]" : ""}]]

proc nearest_group {x y group_centers} {
  set best Inf
  foreach {group_x group_y} $group_centers {
    set best [expr {min($best, abs($x - $group_x) + abs($y - $group_y))}]
  }
  return $best
}

set farthest 0.0
set farthest_flop none
set flops 0
foreach inst [concat $scan_flops $plain_flops] {
  if {[regexp {^spare_group\d+_} [plain_name $inst]]} {
    continue
  }
  incr flops
  lassign [center [$inst getBBox]] x y
  set distance [nearest_group $x $y $group_centers]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_flop [plain_name $inst]
  }
}
set ok [expr {[llength $group_centers] > 0 && $flops > 0 && [um $farthest] <= $spare_reach}]
result "spare reach" $ok [format "%d flops, farthest %.1f um from a group (%s), target %.0f um" \
  $flops [um $farthest] $farthest_flop $spare_reach]

# The pick stage of each lane, found by its pointer flops, keeps several groups in reach for
# the metal-only pointer change.
set pick_centers [dict create]
foreach inst $scan_flops {
  if {[regexp {^lanes\[(\d+)\]\.u_lane\.pointer\[} [plain_name $inst] -> lane]} {
    dict lappend pick_centers $lane [center [$inst getBBox]]
  }
}
set near {}
set ok [expr {$lanes > 0 && [dict size $pick_centers] == $lanes}]
dict for {lane points} $pick_centers {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set count 0
  foreach {group_x group_y} $group_centers {
    if {[um [expr {abs($x - $group_x) + abs($y - $group_y)}]] <= $spare_reach} {
      incr count
    }
  }
  lappend near $count
  if {$count < $spares_near_pick} {
    set ok 0
  }
}
result "spares at pick" $ok [format "groups within %.0f um of each lane's pointer: %s, target %d" \
  $spare_reach [join $near ", "] $spares_near_pick]

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind, and each supply net
# is one connected grid.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins" [expr {[llength $unconnected] == 0}] \
  [format "%d unconnected%s" [llength $unconnected] \
    [expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 3] {, }]" : ""}]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ok [expr {$net ne "NULL" && [$net isSpecial]}]
  if {$ok && [catch {check_power_grid -net $net_name} message]} {
    set ok 0
  }
  result "grid $net_name" $ok [expr {$ok ? "one connected grid" : "not connected: [string range [expr {[info exists message] ? $message : {net missing}}] 0 120]"}]
}

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
