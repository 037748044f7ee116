# SLEW ON THE GLOBAL ROUTES
# Timing repair on the global routes can leave a small driver on a wide net whose routed slew
# then reads over the estimate (an A0 slice inverter reached 326 ps, over the 320 ps limit).
# Design rules are repaired once more after it, with margin, as at the top.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_slew.rpt]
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
