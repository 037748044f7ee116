set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)

# DESIGN
# One corner a session, as sign-off times it. at_mean_arrival picks its register at each
# corner on its own, so every corner gets an SDC of its own.
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)

source $platform/setRC.tcl
read_spef -corner $corner $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The committed constraints are read behind the built tree, as the stage reports read them,
# and written back whole, with each port budget's reference pin spelled out.
set ::clock_tree_built 1
source $::env(HANDOFF_COMMITTED_SDC)
set_propagated_clock [all_clocks]

foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "handoff_sdc: at_mean_arrival gives $clock no reference pin"
  }
  puts "handoff_sdc: $clock counts from [get_full_name [lindex $words 3]]"
}
write_sdc -no_timestamp $::env(HANDOFF_SDC)

foreach side {max min} name {setup hold} {
  puts [format "figure %-28s %.1f" ${name}_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
