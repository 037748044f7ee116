set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
# The routed top at the slow corner, each slice read from its timing model.
source $platform/liberty_suppressions.tcl
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(REPORT_DB)
read_spef -corner slow $::env(REPORT_PARASITICS)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# REFERENCE
# A slice's port budgets count from the mean clock arrival at its registers, which is the
# mean arrival at the eight slices' clock pins plus the slice's own latency.
set file [open $::env(SLICE_CLOCK_REPORT)]
set text [read $file]
close $file
if {![regexp {figure clk_insertion_mean_ps\s+([-0-9.]+)} $text -> latency]} {
  error "slice_budgets: $::env(SLICE_CLOCK_REPORT) gives no mean insertion of clk"
}
set sum 0.0
set clock_pins [get_pins u_slice*/clk]
foreach pin $clock_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set reference [expr {$sum / [llength $clock_pins] + $latency}]
set period [get_property [get_clocks clk] period]
set uncertainty 35.0
puts [format "slice_budgets reference_ps %.1f period_ps %.1f" $reference $period]

# TOP'S PART OF EACH BUDGET
# An input's part is its latest arrival at the slice pin after the reference. An output's
# part is what the top needs after the slice pin, up to the capture and its uncertainty.
proc worst {values} {
  return [lindex [lsort -real -decreasing -index 0 $values] 0]
}

foreach {group direction budget} $::env(REPORT_GROUPS) {
  set parts {}
  foreach pin [get_pins -filter "direction == $direction" u_slice*/$group] {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$direction eq "input"} {
      lappend parts [list [expr {$arrival - $reference}] [get_full_name $pin]]
    } else {
      set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
      set required [expr {$arrival + $slack}]
      lappend parts [list [expr {$reference + $period - $uncertainty - $required}] [get_full_name $pin]]
    }
  }
  if {![llength $parts]} {
    error "slice_budgets: no $direction pin matches u_slice*/$group"
  }
  lassign [worst $parts] part pin
  puts [format "slice_budgets %s %s top_part_ps %.1f at %s budget_ps %s margin_ps %.1f" \
    $group $direction $part $pin $budget [expr {$budget - $part}]]
}
