set platform $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)

# DESIGN
source $platform/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "slice_eco: [plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

# WIRES BEFORE THE CHANGE
# Every signal net's wire is kept as a list of its shapes, so that all the router changed can
# be listed at the end.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getName]
      } else {
        set via [$via getName]
      }
      lappend shapes [list $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set wires_before [$net getName] [wire_shapes $net]
  }
}

# PICK STAGE REGISTERS
set lanes [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^lanes\[(\d+)\]\.u_lane\.(pointer|pick_uplink)\[(\d+)\]\$} $name -> lane register bit]} {
    dict set lanes $lane $register $bit $inst
  } elseif {[regexp {^lanes\[(\d+)\]\.u_lane\.choice_valid\$} $name -> lane]} {
    dict set lanes $lane choice_valid $inst
  }
}
if {[dict size $lanes] == 0} {
  error "slice_eco: no pick stage found"
}
dict for {lane registers} $lanes {
  foreach register {pointer pick_uplink} {
    if {![dict exists $registers $register] || [dict size [dict get $registers $register]] != 4} {
      error "slice_eco: lane $lane has no 4-bit $register register"
    }
  }
  if {![dict exists $registers choice_valid]} {
    error "slice_eco: lane $lane has no choice_valid register"
  }
}

# CORE RESET
# The tree of rst_n is followed through buffers and inverters. Nets that are high during a
# reset are kept with the place of their driver.
set asserted {}
set queue [list [[$block findBTerm rst_n] getNet] 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set polarity $inverted
    } elseif {[regexp {^INV} $master]} {
      set polarity [expr {!$inverted}]
    } else {
      continue
    }
    set output [pin_net $inst Y]
    if {$polarity} {
      lappend asserted $output [centre $inst]
    }
    lappend queue $output $polarity
  }
}
if {[llength $asserted] == 0} {
  error "slice_eco: no inverted net in the tree of rst_n"
}

# SPARE CELLS
# A spare gate is free while every input is on its group's tie net.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_group\d+)_(nand|nor|inv|aoi|xor)\d+$} [$inst getName] -> group]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_low")} {
      set free 0
    }
  }
  if {$free} {
    lappend spares $inst
  }
}

# Each gate is the free spare of its type whose distance to the farthest pointer flop of the
# lane is least, and that distance must stay within 25 um.
proc take_spare {type} {
  global spares lane_flops
  set best Inf
  foreach inst $spares {
    if {![string match ${type}_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    set reach 0.0
    foreach flop $lane_flops {
      set reach [expr {max($reach, [distance [centre $inst] [centre $flop]])}]
    }
    if {$reach < $best} {
      set best $reach
      set chosen $inst
    }
  }
  if {$best > 25.0} {
    error "slice_eco: no free $type within 25 um of the pointer flops"
  }
  set spares [lsearch -all -inline -not -exact $spares $chosen]
  return [list $chosen $best]
}

set touched [dict create]
proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# gate TYPE OUTPUT PIN NET ... puts a free spare's inputs on the given nets and its output on
# a new net, and returns that net. Spare gates are dont_touch, which also bars new wiring,
# so the mark is lifted for the edit and set again.
set changes {}
proc gate {type output args} {
  global block changes
  lassign [take_spare $type] inst reach
  $inst setDoNotTouch 0
  foreach {pin net} $args {
    rewire [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $block $output]
  rewire [$inst findITerm Y] $net
  $inst setDoNotTouch 1
  lappend changes [format "%-28s %-9s %-24s %5.1f um" $output $type [$inst getName] $reach]
  return $net
}

# true_net NET OUTPUT gives the output of an inverter that NET already drives, or else of a
# spare inverter on a new net OUTPUT.
proc true_net {net output} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  gate INVx1 $output A $net
}

# START OF THE EDIT
global_route -start_incremental

# NEXT POINTER
# Each pointer bit loads chosen + 1 in a lookup and holds otherwise, and a core reset clears
# it. The pick flops' D inputs carry the choice in a lookup, so the increment starts there:
#   increment = chosen + 1
#   hold_n[b] = AOI22(valid, increment[b], valid_n, pointer[b])
#   next[b]   = NOR2(reset, hold_n[b])
# The carries take two levels, so the pointer loop gains at most five gates.
dict for {lane registers} $lanes {
  set lane_flops [dict values [dict get $registers pointer]]
  set lane_centre {0.0 0.0}
  foreach flop $lane_flops {
    lassign [centre $flop] x y
    lassign $lane_centre sum_x sum_y
    set lane_centre [list [expr {$sum_x + $x / 4}] [expr {$sum_y + $y / 4}]]
  }
  set prefix b0_lane$lane

  for {set bit 0} {$bit < 4} {incr bit} {
    set chosen($bit) [pin_net [dict get $registers pick_uplink $bit] D]
    set pointer($bit) [true_net [pin_net [dict get $registers pointer $bit] QN] ${prefix}_pointer$bit]
  }
  set valid_n [pin_net [dict get $registers choice_valid] QN]
  set valid [true_net $valid_n ${prefix}_valid]

  set best Inf
  foreach {net place} $asserted {
    if {[distance $place $lane_centre] < $best} {
      set best [distance $place $lane_centre]
      set reset $net
    }
  }
  lappend changes [format "%-28s %-9s %-24s %5.1f um" "lane $lane reset" net [$reset getName] $best]

  # Increment
  set increment(0) [gate INVx1 ${prefix}_increment0 A $chosen(0)]
  set increment(1) [gate XOR2x1 ${prefix}_increment1 A $chosen(1) B $chosen(0)]
  set carry01_n [gate NAND2x1 ${prefix}_carry01_n A $chosen(1) B $chosen(0)]
  set chosen2_n [gate INVx1 ${prefix}_chosen2_n A $chosen(2)]
  set increment(2) [gate XOR2x1 ${prefix}_increment2 A $chosen2_n B $carry01_n]
  set carry012 [gate NOR2x1 ${prefix}_carry012 A $chosen2_n B $carry01_n]
  set increment(3) [gate XOR2x1 ${prefix}_increment3 A $chosen(3) B $carry012]

  # Select and reset
  for {set bit 0} {$bit < 4} {incr bit} {
    set hold_n [gate AOI22x1 ${prefix}_hold${bit}_n A1 $valid A2 $increment($bit) B1 $valid_n B2 $pointer($bit)]
    set next [gate NOR2x1 ${prefix}_next$bit A $reset B $hold_n]
    rewire [[dict get $registers pointer $bit] findITerm D] $next
  }
}
foreach line $changes {
  puts "slice_eco: $line"
}

# ROUTING
# Only the nets whose pins changed lose their wires. Pins are on M1, which keeps its shapes,
# so the router reaches them by vias from M2.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out/eco_drc.rpt -verbose 1
set open [check_wiring]
if {$open != 0} {
  error "slice_eco: $open wiring faults after routing"
}

# WHAT THE ROUTER DID
# Nets are counted by whether their wire changed, those that the edit touched apart. Clock
# wires and M1 segments must stay as they were.
set rerouted {}
set moved {}
set clock_moved {}
set m1_changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  set after [wire_shapes $net]
  if {$before eq $after} {
    continue
  }
  if {[dict exists $touched $name]} {
    lappend rerouted $name
  } else {
    lappend moved $name
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_moved $name
  }
  if {[lsearch -all -inline -index 0 $before M1] ne [lsearch -all -inline -index 0 $after M1]} {
    lappend m1_changed $name
  }
}
puts "slice_eco: [dict size $touched] nets touched, [llength $rerouted] of them rerouted"
puts "slice_eco: [llength $moved] other nets moved by the router: [lrange $moved 0 19]"
puts "slice_eco: [llength $clock_moved] clock nets changed: $clock_moved"
puts "slice_eco: [llength $m1_changed] nets with changed M1 segments: $m1_changed"
if {[llength $clock_moved] || [llength $m1_changed]} {
  error "slice_eco: the route changed clock wires or M1"
}

# RESULTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# PARASITICS
# The kit's extraction rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(ECO_CORNERS) {
  write_spef $out/final.$corner.spef
}
