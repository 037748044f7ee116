set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set report $::env(REPAIR_REPORT)
source $::env(REPAIR_LIST)

read_db $::env(REPAIR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ROUTE RECORD
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set code {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_code $net]
}
set cells_before [llength [$block getInsts]]

# RIP UP
# Each repair in the stepping's list names a net, a layer and a box in microns. The net loses
# its wire and is routed again with the box blocked on that layer.
set_routing_layers -signal $min_layer-$max_layer
global_route -start_incremental

set repaired [dict create]
set blockages {}
foreach {name layer_name x1 y1 x2 y2} $route_repairs {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "route_repair: no routed net $name"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "route_repair: no layer $layer_name"
  }
  odb::dbWire_destroy [$net getWire]
  dict set repaired $name 1
  lappend blockages [odb::dbObstruction_create $block $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  puts [format "route_repair: %s rerouted with %s blocked over (%.3f %.3f) to (%.3f %.3f)" \
    $name $layer_name $x1 $y1 $x2 $y2]
}

global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $report

# The blockages only steer the router and are not part of the layout.
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# CHECKS
# No cell may change, the clock nets keep their wires and every repaired net is routed again.
if {[llength [$block getInsts]] != $cells_before} {
  error "route_repair: the cell count went from $cells_before to [llength [$block getInsts]]"
}
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $repaired $name]} {
    if {[$net getWire] eq "NULL"} {
      error "route_repair: $name was left without a wire"
    }
    continue
  }
  if {[wire_code $net] ne [dict get $wires_before $name]} {
    lappend moved $name
    if {[$net getSigType] eq "CLOCK"} {
      error "route_repair: the router changed the wire of the clock net $name"
    }
  }
}
set faults [check_wiring]
set violations [file size $report]
puts "route_repair: [dict size $repaired] nets rerouted, [llength $moved] other nets moved[expr {[llength $moved] ? ": [join $moved]" : ""}]"
puts "route_repair: $faults wiring faults, router report of $violations bytes"
if {$faults || $violations} {
  error "route_repair: the repaired top has wiring faults, or the router left violations"
}

write_db $::env(REPAIR_DB)
