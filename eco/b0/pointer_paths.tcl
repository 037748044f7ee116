set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)
set lanes $::env(REPORT_LANES)

# DESIGN
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(REPORT_DB)
read_spef -corner $corner $::env(REPORT_PARASITICS)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Setup is read at the slow corner and hold at the fast one.
set kind [expr {$corner eq "fast" ? "min" : "max"}]

proc slack_line {name arguments} {
  global kind
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} {
    error "pointer_paths: no $kind path for $name"
  }
  set path [lindex $paths 0]
  puts [format "%-36s %-4s slack %7.1f ps  %s -> %s" $name $kind \
    [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

# POINTER LOOP
# In a lookup the pointer loads the uplink after the chosen one, so its loop runs from the
# pointer through the pick's choice, taken at the pick flops' D inputs, and back to the
# pointer. Every path into the pointer and the A0 path from the pointer to the pick follow.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pointer [get_cells -regexp "lanes\\\[$lane\\\]\\.u_lane\\.pointer.*"]
  set pick [get_cells -regexp "lanes\\\[$lane\\\]\\.u_lane\\.pick_uplink.*"]
  if {[llength $pointer] != 4 || [llength $pick] != 4} {
    error "pointer_paths: lane $lane has no 4-bit pointer or pick register"
  }
  set choice [get_nets -of_objects [get_pins -of_objects $pick -filter "name == D"]]
  slack_line "lane $lane pointer loop" [list -from $pointer -through $choice -to $pointer]
  slack_line "lane $lane into pointer" [list -to $pointer]
  slack_line "lane $lane pointer to pick" [list -from $pointer -to $pick]
}

# FIRST LANE'S LOOP IN FULL
report_checks -path_delay $kind -from [get_cells -regexp {lanes\[0\]\.u_lane\.pointer.*}] \
  -through [get_nets -of_objects [get_pins -of_objects [get_cells -regexp {lanes\[0\]\.u_lane\.pick_uplink.*}] \
  -filter "name == D"]] -to [get_cells -regexp {lanes\[0\]\.u_lane\.pointer.*}] -fields {fanout cap slew} -digits 1
