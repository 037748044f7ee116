source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# SCAN ENABLE AND PORT BUFFERS
# The constraints hold scan_en constant, so the flow's repair on the global routes passes over
# its tree, which sign-off checks all the same. The tree is repaired here on the same
# parasitics with the case analysis lifted. Repaired only at the tree's step, on placement
# estimates, 33 of its pins reached 342 ps once routed, over the 320 ps limit.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] port_buffers.tcl]
puts "post_grt: ports buffered again: [buffer_bare_ports BUFx2_ASAP7_75t_R]"
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_post_scan_enable.rpt]

# CLOCK AIM ON THE GLOBAL ROUTES
# The tree's step aims the slice pins and the registers on placement estimates, and the routed
# pins then landed 3 to 17 ps after that aim, depending on the placement. The delay chains and
# the column buffers are sized again here on the global routes, whose parasitics extraction
# follows more closely. A trial size is timed without legalizing, since its wires stay as
# routed, and the chosen sizes are legalized and routed once at the end.
proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_sink_arrival $pin $clock slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc slice_latency {report clock} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp "figure ${clock}_insertion_mean_ps\\s+(\[-0-9.\]+)" $text -> latency]} {
    error "post_grt: $report gives no mean insertion of $clock"
  }
  return $latency
}

proc named_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> number]} {
      lappend found [list $number [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Each cell is tried in every size and keeps the one that brings MEASURE nearest to TARGET,
# within the slew limit at PINS.
proc resize_for {names cells measure target pins slew_limit} {
  foreach name $names {
    set cell [get_cells $name]
    unset_dont_touch $cell
    set kept [get_property $cell ref_name]
    estimate_parasitics -global_routing
    set best_gap [expr {[{*}$measure] - $target}]
    foreach size $cells {
      replace_cell $cell $size
      estimate_parasitics -global_routing
      set slew 0.0
      foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
      set gap [expr {[{*}$measure] - $target}]
      if {$slew <= $slew_limit && abs($gap) < abs($best_gap)} {
        set best_gap $gap
        set kept $size
      }
    }
    replace_cell $cell $kept
    set_dont_touch $cell
  }
  estimate_parasitics -global_routing
  return [expr {[{*}$measure] - $target}]
}

set flop_target $::env(CLOCK_SLICE_FLOP_TARGET)
set slew_limit $::env(CLOCK_SINK_SLEW)
global_route -start_incremental
foreach port {clk ring_clk} {
  set latency [slice_latency $::env(SLICE_CLOCK_REPORT) $port]
  set pin_target [expr {$flop_target - $latency}]
  set slice_pins {}
  set column_pins [dict create]
  for {set column 0} {$column < 4} {incr column} {
    set pins [get_pins -of_objects [get_nets ${port}_column$column] -filter "direction == input"]
    if {[llength $pins] != 2} {
      error "post_grt: the net ${port}_column$column reaches [llength $pins] slice pins, expected 2"
    }
    dict set column_pins $column $pins
    lappend slice_pins {*}$pins
  }
  set registers {}
  foreach pin [clock_sink_pins $port] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  estimate_parasitics -global_routing
  set pins_before [mean_arrival $slice_pins $port]
  set registers_before [mean_arrival $registers $port]

  # The delay chains ahead of the slices (in the trunk, where a stepping puts them there, and
  # on the slices' root) set the mean of all eight pins, then each column buffer its pair.
  set chain [concat [named_cells "^${port}_trunk_delay(\\d+)$"] [named_cells "^${port}_slice_delay(\\d+)$"]]
  resize_for $chain $::env(CLOCK_DELAY_CELLS) [list mean_arrival $slice_pins $port] $pin_target $slice_pins $slew_limit
  dict for {column pins} $column_pins {
    resize_for ${port}_column${column}_buffer $::env(CLOCK_BRANCH_BUFFERS) [list mean_arrival $pins $port] \
      $pin_target $pins $slew_limit
  }

  # The registers follow the slices' flops, from the end of their chain back.
  set register_target [expr {[mean_arrival $slice_pins $port] + $latency}]
  set chain [lreverse [named_cells "^${port}_register_delay(\\d+)$"]]
  foreach name $chain {
    if {abs([mean_arrival $registers $port] - $register_target) < 1.0} {
      break
    }
    resize_for $name $::env(CLOCK_DELAY_CELLS) [list mean_arrival $registers $port] $register_target {} 1e9
  }
  puts [format "post_grt: %s slice pins %.1f -> %.1f ps (aim %.1f), registers %.1f -> %.1f ps (aim %.1f)" $port \
    $pins_before [mean_arrival $slice_pins $port] $pin_target $registers_before [mean_arrival $registers $port] \
    $register_target]
}

# REPAIR ON THE AIMED CLOCKS
# A stepping that sets SKIP_INCREMENTAL_REPAIR has the flow's own repair on the global routes
# run here, behind the aim, rather than ahead of this hook, so that setup and hold are repaired
# on the clocks as they will be routed.
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $reports congestion_post_clock_aim.rpt]
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $reports congestion_post_repair_design.rpt]
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing_helper
  set last [file join $reports congestion_post_repair_timing.rpt]
} else {
  set last [file join $reports congestion_post_clock_aim.rpt]
}

# A stepping may repair hold once more on the aimed clocks and let that repair take setup slack
# down to a margin of its own (GRT_HOLD_SETUP_MARGIN), where the flow's setup margin is larger
# than a port's window between setup and hold leaves.
if {[info exists ::env(GRT_HOLD_SETUP_MARGIN)]} {
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(GRT_HOLD_SETUP_MARGIN)
}
detailed_placement
global_route -end_incremental -congestion_report_file $last
estimate_parasitics -global_routing

# JUDGE THE GLOBAL ROUTE
# Detailed routing mends neither overflow nor timing, so the run stops here unless the last
# global route of the step, which detailed routing follows, is free of overflow and timing,
# repaired on its wires, is within a few picoseconds of closure at both corners. The router
# writes a congestion report only where a route overflows. Those of earlier routes of the
# step are listed, because a later route has rerouted their nets.
foreach report [lsort [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]]] {
  if {$report ne $last && [file size $report] > 0} {
    puts "post_grt: an earlier route overflowed, as [file tail $report] shows"
  }
}
if {[file exists $last] && [file size $last] > 0} {
  error "post_grt: the global route overflows, as $last shows"
}

set floor $::env(GLOBAL_ROUTE_SLACK_FLOOR)
foreach side {max min} check {setup hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "post_grt: worst %s slack %.1f ps" $check $slack]
  if {$slack < $floor} {
    error [format "post_grt: %s slack %.1f ps is below %s ps" $check $slack $floor]
  }
}
