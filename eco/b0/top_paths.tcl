set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)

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

# ENDPOINTS
# The flag's flop is the spare flop whose D has left its group's tie net.
set flags {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(spare_group\d+)_flop\d+$} [$inst getName] -> group]
      && [[[$inst findITerm D] getNet] getName] ne "${group}_low"} {
    lappend flags [$inst getName]
  }
}
if {[llength $flags] != 1} {
  error "paths: [llength $flags] spare flops are wired, expected the flag's alone"
}
set reads [get_cells -regexp {u_ring\.core_data\[31\]\$.*}]
if {[llength $reads] != 1} {
  error "paths: no single core_data\[31\] flop"
}

# SETUP AND HOLD
proc path_line {name pin kind} {
  global corner
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    error "paths: no $kind path to $name"
  }
  set path [lindex $paths 0]
  puts [format "paths: %-7s %-14s %-5s slack %7.1f ps from %s" $corner $name \
    [expr {$kind eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]]]
}

set endpoints [list drop_flag [get_pins [lindex $flags 0]/D] "core_data\[31\]" [get_pins [get_full_name $reads]/D]]
foreach {name pin} $endpoints {
  foreach kind {max min} {
    path_line $name $pin $kind
  }
}
foreach {name pin} $endpoints {
  foreach kind {max min} {
    report_checks -to $pin -path_delay $kind -fields {fanout cap slew} -digits 1
  }
}
