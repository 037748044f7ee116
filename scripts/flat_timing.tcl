# INPUTS
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "flat_timing: CORNER is $corner, not slow or fast"
}

# The make rule names the mode of the constraints and the checks of the corner (setup and hold
# at the slow corner, hold at the fast one). The clock window check names neither.
if {![info exists flat_setup_only]} {
  set mode $::env(TIMING_MODE)
  if {$mode ni {func shift}} {
    error "flat_timing: TIMING_MODE is $mode, not func or shift"
  }
  set checks $::env(TIMING_CHECKS)
  if {![llength $checks] || [llength [lmap check $checks { if {$check in {setup hold}} continue; set check }]]} {
    error "flat_timing: TIMING_CHECKS is '$checks', not a list of setup and hold"
  }
}

foreach name {TIMING_LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF TIMING_SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "flat_timing: $name names $file, which cannot be read"
    }
  }
}

# DESIGN
# Each slice instance takes the routed slice netlist as its module, not its timing model,
# so that paths run through the slice's own cells and wires.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design freeland_lb

set slices {}
foreach instance [get_cells -filter "ref_name == lb_slice" *] {
  lappend slices [get_full_name $instance]
}
if {[llength $slices] != 8} {
  error "flat_timing: the top holds [llength $slices] slice instances, not 8"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Only drivers without a load may lack parasitics, such as the outputs of spare gates and the
# unused outputs of adders and tie cells. A loaded driver without them would be timed as an
# ideal wire, so none is allowed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr loaded
    if {$loaded <= 10} {
      puts "unannotated loaded driver $name"
    }
  }
}
puts "flat_timing $corner parasitics unannotated_drivers $unannotated loaded $loaded limit 0"

# CONSTRAINTS
# The port budgets count from the mean clock arrival over every register of the block. The
# constraints measure it on the propagated tree only once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The clock window check reads the same design and stops here.
if {[info exists flat_setup_only]} {
  if {$loaded} {
    error "flat_timing: $loaded loaded drivers have no parasitics"
  }
  return
}

# WORST PATH OF EACH KIND
proc least_slack {paths} {
  set worst {}
  foreach path $paths {
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
      set worst $path
    }
  }
  return $worst
}

proc worst_path {side args} {
  least_slack [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
}

proc print_path {label kind path} {
  if {$path eq ""} {
    puts "flat_timing $label worst $kind none"
    return
  }
  puts [format "flat_timing %s worst %s slack_ps %.1f from %s to %s" $label $kind \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set top_starts [concat [all_inputs] [get_cells -filter "ref_name != lb_slice" *]]
set top_ends [concat [all_outputs] [get_cells -filter "ref_name != lb_slice" *]]
set slice_cells [get_cells [lmap slice $slices { string cat $slice /* }]]
set slice_pins [get_pins [lmap slice $slices { string cat $slice /* }]]

set failures {}
if {$loaded} {
  lappend failures "$loaded loaded drivers have no parasitics"
}

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set label "$corner $mode $check"
  set worst [worst_path $side]
  print_path $label block $worst
  print_path $label top_to_slice [worst_path $side -from $top_starts -to $slice_cells]
  print_path $label slice_to_top [worst_path $side -from $slice_cells -to $top_ends]
  print_path $label top_through_slice [worst_path $side -from $top_starts -through $slice_pins -to $top_ends]

  set inside {}
  set between {}
  foreach slice $slices {
    set own [get_cells $slice/*]
    set others [get_cells [lmap other $slices { if {$other eq $slice} continue; string cat $other /* }]]
    lappend inside [worst_path $side -from $own -to $own]
    lappend between [worst_path $side -from $own -to $others]
  }
  print_path $label inside_slice [least_slack $inside]
  print_path $label slice_to_slice [least_slack $between]

  # Full worst path of each group
  puts "\n$corner $mode $check: worst path of each group"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1

  # Figures of the check
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts [format "flat_timing %s wns_ps %.1f tns_ps %.1f paths %d" $label $wns $tns $failing]

  # A check that reaches no path has judged nothing, so it fails as well.
  if {$worst eq ""} {
    lappend failures "$check has no constrained path"
  } elseif {$wns < 0 || $failing} {
    lappend failures "$check slack is negative"
  }
}

# VERDICT
foreach failure $failures {
  puts "flat_timing $corner $mode FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flat_timing $corner $mode PASS"
