# DESIGN
# The level is timed from its hand-off folder alone, with the kit's Liberty of one corner.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Every file that the SDC sources or opens is logged, so that the check can hold it to its
# folder. The commands are put back once the SDC is read.
rename source handoff_source
rename open handoff_open
proc source {args} {
  puts "handoff_timing read [file normalize [lindex $args end]]"
  uplevel 1 [list handoff_source {*}$args]
}
proc open {name args} {
  puts "handoff_timing read [file normalize $name]"
  uplevel 1 [list handoff_open $name {*}$args]
}
set status [catch {read_sdc $::env(HANDOFF_SDC)} message]
rename source {}
rename open {}
rename handoff_source source
rename handoff_open open
if {$status} {
  error "handoff_timing: $message"
}

# SETUP AND HOLD
foreach side {max min} name {setup hold} {
  puts [format "handoff_timing %s_wns_ps %.2f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
