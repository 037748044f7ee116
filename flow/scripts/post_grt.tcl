# SCAN ENABLE TREE
# The constraints hold scan_en constant, so the flow's repair on the global routes passes over
# its tree, which sign-off checks all the same. The tree is repaired here on the same
# parasitics with the case analysis lifted, with the top's margins. Without this, an inverter
# of the A0 slice's tree drove nine loads at 326 ps once routed, over the 320 ps limit.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_scan_enable.rpt]
estimate_parasitics -global_routing

# JUDGE THE GLOBAL ROUTE
# Detailed routing mends neither overflow nor timing, so the run stops here unless the
# global route is free of overflow and timing, repaired on its wires, is within a few
# picoseconds of closure at both corners.
foreach report [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  if {[file size $report] > 0} {
    error "post_grt: the global route overflows, as $report shows"
  }
}

set floor $::env(GLOBAL_ROUTE_SLACK_FLOOR)
foreach side {max min} check {setup hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "post_grt: worst %s slack %.1f ps" $check $slack]
  if {$slack < $floor} {
    error [format "post_grt: %s slack %.1f ps is below %s ps" $check $slack $floor]
  }
}
