set ::env(CORNER) slow
set flat_setup_only 1

# LIMITS
# The physical window of clk and its physical skew come from the stepping, in ps. The caps on
# the late-derated arrival and the derated skew are the specification's and hold for both
# clocks of every stepping.
foreach name {CLOCK_WINDOW_MIN_PS CLOCK_WINDOW_MAX_PS CLOCK_SKEW_MAX_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "clock_window: $name is not set to a number"
  }
}
set window_low $::env(CLOCK_WINDOW_MIN_PS)
set window_high $::env(CLOCK_WINDOW_MAX_PS)
set physical_skew_limit $::env(CLOCK_SKEW_MAX_PS)
set late_limit 595
set derated_skew_limit 100

source [file join [file dirname [info script]] flat_timing.tcl]
source [file join [file dirname [info script]] .. flow scripts clock_arrival.tcl]

# CLOCK SINKS AND TREE
# The flops come from the flow's own list of sinks, which holds only one of the two clock pins
# of a table macro, so both are added here.
proc sinks {clock} {
  set pins [clock_sink_pins $clock]
  foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
      set clocks [lmap found [get_property $pin clocks] { get_name $found }]
      if {$clock in $clocks && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The pin that drives the clock net of a pin. A net inside a slice that starts at the slice's
# clock port has no driver of its own, so the walk steps out through the port of that name.
proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    return $driver
  }
  set port [get_ports -quiet -of_objects $net]
  if {[llength $port] == 1} {
    return $port
  }
  set boundary [get_pins -quiet [get_full_name $net]]
  if {[llength $boundary] != 1} {
    error "clock_window: the clock net [get_full_name $net] has no single driver"
  }
  return [clock_driver $boundary]
}

# The input of a clock buffer or clock gate that the clock enters by.
proc clock_input {driver} {
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock"]
  }
  if {[llength $inputs] != 1} {
    error "clock_window: no single clock input on [get_full_name $driver]"
  }
  return $inputs
}

# SKEW AFTER COMMON-PATH PESSIMISM REMOVAL
# For any two sinks the derated skew is the late arrival at one less the early arrival at the
# other, less the late-early spread at the last pin that their clock paths share. Each tree
# node keeps the latest late and the earliest early arrival below it, and pairs are formed
# from sinks below different branches of the node.
proc node_skew {node} {
  upvar children children late late early early worst worst
  set branches {}
  foreach child [dict get $children $node] {
    if {[dict exists $children $child]} {
      lappend branches [node_skew $child]
    } else {
      lappend branches [list [dict get $late $child] $child [dict get $early $child] $child]
    }
  }
  set spread [expr {[dict get $late $node] - [dict get $early $node]}]
  set by_late [lsort -real -decreasing -index 0 $branches]
  set by_early [lsort -real -increasing -index 2 $branches]
  if {[llength $branches] > 1} {
    foreach {first second} [list 0 1 1 0 0 0] {
      set launch [lindex $by_late $first]
      set capture [lindex $by_early $second]
      if {$launch eq $capture} {
        continue
      }
      set skew [expr {[lindex $launch 0] - [lindex $capture 2] - $spread}]
      if {$worst eq "" || $skew > [lindex $worst 0]} {
        set worst [list $skew [lindex $launch 1] [lindex $capture 3]]
      }
    }
  }
  return [list {*}[lrange [lindex $by_late 0] 0 1] {*}[lrange [lindex $by_early 0] 2 3]]
}

proc derated_skew {pins} {
  set children {}
  set late {}
  set early {}
  foreach sink $pins {
    set child [get_full_name $sink]
    dict set late $child [get_property $sink arrival_max_rise]
    dict set early $child [get_property $sink arrival_min_rise]
    set pin $sink
    while {1} {
      set driver [clock_driver $pin]
      set parent [get_full_name $driver]
      set known [dict exists $children $parent]
      dict lappend children $parent $child
      if {$known} {
        break
      }
      # The clock counts from its port.
      if {[get_property $driver direction] eq "input"} {
        dict set late $parent 0.0
        dict set early $parent 0.0
        set root $parent
        break
      }
      dict set late $parent [get_property $driver arrival_max_rise]
      dict set early $parent [get_property $driver arrival_min_rise]
      set pin [clock_input $driver]
      set child $parent
    }
  }
  set worst {}
  node_skew $root
  return $worst
}

# A figure with a bound is printed with its limit, its margin and PASS or FAIL. The bound is
# max for a ceiling and min for a floor.
proc figure {clock name value {bound ""} {limit ""}} {
  upvar #0 misses misses
  set digits [expr {[string is integer -strict $value] ? "%d" : "%.1f"}]
  set line [format "clock_window %s %s $digits" $clock $name $value]
  if {$bound ne ""} {
    set margin [expr {$bound eq "max" ? $limit - $value : $value - $limit}]
    append line [format " limit %s margin $digits %s" $limit $margin [expr {$margin >= 0 ? "PASS" : "FAIL"}]]
    if {$margin < 0} {
      incr misses
    }
  }
  puts $line
}

# MEASUREMENTS
# The derated figures come first. The physical arrival is then taken midway between the early
# and the late arrival with the derates removed, because the libraries' ranges of pin
# capacitance keep the two about 3% apart even then.
set misses 0
set results {}
foreach clock {clk ring_clk} {
  set pins [sinks $clock]
  if {![llength $pins]} {
    error "clock_window: $clock reaches no register"
  }
  dict set results $clock pins $pins
  dict set results $clock late [lmap pin $pins { get_property $pin arrival_max_rise }]
  dict set results $clock skew [derated_skew $pins]
}
unset_timing_derate
foreach clock {clk ring_clk} {
  dict set results $clock physical [lmap pin [dict get $results $clock pins] {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
}

# RESULTS
# Both clocks are capped with the late derate and in derated skew, and clk also has its
# physical window and skew. The arrivals count from the clock's port at the slow corner, in ps.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

foreach clock {clk ring_clk} {
  set physical [dict get $results $clock physical]
  set late [dict get $results $clock late]
  set least [tcl::mathfunc::min {*}$physical]
  set largest [tcl::mathfunc::max {*}$physical]
  set latest [tcl::mathfunc::max {*}$late]
  set spread [expr {$largest - $least}]
  set over [llength [lmap time $late { if {$time <= $late_limit} continue; set time }]]
  lassign [dict get $results $clock skew] skew launch capture
  figure $clock sinks [llength $physical]
  if {$clock eq "clk"} {
    set outside [llength [lmap time $physical {
      if {$time >= $window_low && $time <= $window_high} continue
      set time
    }]]
    figure $clock physical_min_ps $least min $window_low
    figure $clock physical_mean_ps [mean $physical]
    figure $clock physical_max_ps $largest max $window_high
    figure $clock physical_outside_${window_low}_${window_high} $outside max 0
  } else {
    figure $clock physical_min_ps $least
    figure $clock physical_mean_ps [mean $physical]
    figure $clock physical_max_ps $largest
  }
  figure $clock late_min_ps [tcl::mathfunc::min {*}$late]
  figure $clock late_mean_ps [mean $late]
  figure $clock late_max_ps $latest max $late_limit
  figure $clock late_over_$late_limit $over max 0
  if {$clock eq "clk"} {
    figure $clock skew_physical_ps $spread max $physical_skew_limit
  } else {
    figure $clock skew_physical_ps $spread
  }
  figure $clock skew_derated_ps $skew max $derated_skew_limit
  puts "clock_window $clock skew_derated_pair $launch $capture"
}

if {$misses} {
  puts "clock_window FAIL: $misses figures miss their limits"
  exit 1
}
puts "clock_window PASS"
