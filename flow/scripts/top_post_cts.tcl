source [file join [file dirname [info script]] clock_arrival.tcl]
source $::env(ROUTE_LIMITS_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "post_cts: [$inst getName] drives no net"
}

# A new branch buffer drives a new net of the given name. The buffer is named apart from its
# net, because a netlist cannot give an instance and a net one name.
proc add_buffer {block name cell x y input_net} {
  place_inst -name ${name}_buffer -cell $cell -location [list $x $y]
  set inst [$block findInst ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

# A branch net is routed on the upper layers and kept close to its shortest length, because
# the router otherwise takes the branches west of the centre round the spine's congestion on
# M6 and M7 jogs, which put those columns 20 ps after the eastern ones.
proc keep_straight {net layers} {
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set length [expr {($x_high - $x_low + $y_high - $y_low) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  limit_route [$net getName] $layers [expr {1.1 * $length + 5}]
}

# Every change is legalized before it is timed, so that the aim holds on legal places. The
# legalizer would otherwise spread the chains that are built on one spot and move the
# registers by up to 15 ps.
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_sink_arrival $pin $clock slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_pins {clock} {
  set pins {}
  foreach pin [clock_sink_pins $clock] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each buffer of a delay chain is sized in turn to bring a mean nearest to its target.
proc size_chain {buffers cells measure target} {
  foreach inst $buffers {
    set buffer [get_cells [$inst getName]]
    set kept [get_property $buffer ref_name]
    set best_gap [expr {[{*}$measure] - $target}]
    foreach cell $cells {
      replace_cell $buffer $cell
      settle
      set gap [expr {[{*}$measure] - $target}]
      if {abs($gap) < abs($best_gap)} {
        set best_gap $gap
        set kept $cell
      }
    }
    replace_cell $buffer $kept
    settle
  }
}

# Delay cells are added by INSERT, a command that adds one and returns it, until the mean is
# within half a cell's delay of the target. STEP is that delay where a chain ahead has shown it.
proc grow_chain {insert measure target {step 0.0}} {
  set added {}
  while {[set mean [{*}$measure]] + $step / 2 < $target} {
    lappend added [sta::sta_to_db_inst [{*}$insert]]
    settle
    set step [expr {[{*}$measure] - $mean}]
  }
  return $added
}

# Each column buffer is sized to bring its own two slice pins nearest to the target within
# the slew limit.
proc size_columns {port column_buffers column_pins cells target slew_limit} {
  dict for {column column_buffer} $column_buffers {
    set pins [dict get $column_pins $column]
    set buffer [get_cells [$column_buffer getName]]
    set best {}
    set best_gap inf
    foreach cell $cells {
      replace_cell $buffer $cell
      settle
      set slew 0.0
      foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
      set gap [expr {[mean_arrival $pins $port] - $target}]
      if {$slew <= $slew_limit && abs($gap) < abs($best_gap)} {
        set best_gap $gap
        set best $cell
      }
    }
    if {$best eq ""} {
      error "post_cts: no buffer drives the $port pins of column $column within a slew of $slew_limit ps"
    }
    replace_cell $buffer $best
    settle
    puts [format "post_cts: %s column %d by %s, %+.1f ps from the target" $port $column $best $best_gap]
  }
}

# The internal latency of the slice's flops at the slow corner, from the slice's own timing
# report of its final database.
proc slice_latency {report clock} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp "figure ${clock}_insertion_mean_ps\\s+(\[-0-9.\]+)" $text -> latency]} {
    error "post_cts: $report gives no mean insertion of $clock"
  }
  return $latency
}

# GEOMETRY
# The branches run along the middle of the spine. A column point lies between the clock
# pins of the two slices of a column, and each half of the spine has a point midway between
# its two columns, so that all four columns are equally far from the centre.
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set spine_low [microns [[[$block findInst u_slice0] getBBox] yMax]]
set spine_high [microns [[[$block findInst u_slice4] getBBox] yMin]]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

set trunk_cell $::env(CLOCK_TRUNK_BUFFER)
set branch_cells $::env(CLOCK_BRANCH_BUFFERS)
set delay_cells $::env(CLOCK_DELAY_CELLS)
set flop_target $::env(CLOCK_SLICE_FLOP_TARGET)
set slew_limit $::env(CLOCK_SINK_SLEW)

# BRANCH RULE
# The branch nets run for up to 250 um along the spine, beside its busiest signal wires. On the
# default rule the neighbours' coupling makes their extracted delay larger than the estimate on
# the global routes that aims them, by up to 20 ps at a column where the spine is most crowded.
# They keep CLOCK_BRANCH_SPACING times each layer's own spacing from other wires, at the layer's
# own width, since a wider wire adds more capacitance than it saves resistance here.
create_ndr -name clock_branch -spacing *$::env(CLOCK_BRANCH_SPACING)

foreach port {clk ring_clk} row {0 2} {
  set y [expr {$spine_middle + $row * 0.54}]
  set branch_buffers {}

  # SLICE PINS
  set columns [dict create]
  foreach entry $::slice_clock_pins {
    lassign $entry inst_name pin_name clock
    if {$clock eq $port} {
      regexp {(\d)$} $inst_name -> index
      dict lappend columns [expr {$index % 4}] [[$block findInst $inst_name] findITerm $pin_name]
    }
  }

  # TRUNK
  # One buffer at the spine centre takes the clock from the port up the centre channel and
  # feeds both the registers' tree and the slices' branches, so that the trunk is common to
  # every sink. A buffer inserted on a net goes right behind its driver and takes over all
  # its loads, so the registers' chain grows at its end, ahead of the tree's roots.
  set trunk [sta::sta_to_db_inst [insert_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_cell $trunk_cell -location [list $centre_x $y] -buffer_name ${port}_trunk -net_name ${port}_trunk]]
  set register_delays [list [sta::sta_to_db_inst [insert_buffer -net [[output_net $trunk] getName] \
    -buffer_cell [lindex $delay_cells 0] -location [list $centre_x $y] \
    -buffer_name ${port}_register_delay -net_name ${port}_register_delay]]]
  lappend branch_buffers $trunk

  # SLICE BRANCHES
  set slices [add_buffer $block ${port}_slices [lindex $branch_cells end] $centre_x $y [output_net $trunk]]
  lappend branch_buffers $slices
  set column_buffers [dict create]
  set column_pins [dict create]
  set slice_pins {}
  foreach half {west east} first {0 2} {
    set pair [list $first [expr {$first + 1}]]
    set half_x 0.0
    foreach column $pair {
      lassign [[lindex [dict get $columns $column] 0] getAvgXY] found x
      dict set column_x $column [microns $x]
      set half_x [expr {$half_x + [microns $x] / 2}]
    }
    set half_buffer [add_buffer $block ${port}_$half [lindex $branch_cells end] $half_x $y [output_net $slices]]
    lappend branch_buffers $half_buffer
    foreach column $pair {
      set column_buffer [add_buffer $block ${port}_column$column [lindex $branch_cells end] \
        [dict get $column_x $column] $y [output_net $half_buffer]]
      foreach iterm [dict get $columns $column] {
        $iterm connect [output_net $column_buffer]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend slice_pins $pin
        dict lappend column_pins $column $pin
      }
      dict set column_buffers $column $column_buffer
      lappend branch_buffers $column_buffer
    }
  }

  foreach inst [lrange $branch_buffers 1 end] {
    keep_straight [output_net $inst] $::env(CLOCK_BRANCH_LAYERS)
    assign_ndr -ndr clock_branch -net [[output_net $inst] getName]
  }

  # SLICE PIN INSERTION
  # A chain of delay cells ahead of the slices' root brings the mean of the eight pins to its
  # target, and the column buffers are then sized. The pins are aimed so that the slices' flops
  # of both clocks land at one mean, since ring_clk runs about 20 ps longer inside a slice.
  set latency [slice_latency $::env(SLICE_CLOCK_REPORT) $port]
  set pin_target [expr {$flop_target - $latency}]
  settle

  # With CLOCK_DELAY_IN_TRUNK = 1 the delay that brings the slices to their target goes into
  # the trunk between the port and the trunk buffer, ahead of the first split, where it is
  # common to every sink and its derate cancels in the skew. The branches then keep only
  # what the registers and the slices need apart.
  set trunk_delays {}
  set cell_delay 0.0
  if {[info exists ::env(CLOCK_DELAY_IN_TRUNK)] && $::env(CLOCK_DELAY_IN_TRUNK)} {
    set before [mean_arrival $slice_pins $port]
    set trunk_delays [grow_chain [list insert_buffer -net [[[$block findBTerm $port] getNet] getName] \
      -buffer_cell [lindex $delay_cells 0] -location [list $centre_x $y] \
      -buffer_name ${port}_trunk_delay -net_name ${port}_trunk_delay] \
      [list mean_arrival $slice_pins $port] $pin_target]
    set cell_delay [expr {([mean_arrival $slice_pins $port] - $before) / max(1, [llength $trunk_delays])}]
    size_chain $trunk_delays $delay_cells [list mean_arrival $slice_pins $port] $pin_target
    lappend branch_buffers {*}$trunk_delays
  }
  set slice_delays [grow_chain [list insert_buffer -load_pins [get_pins ${port}_slices_buffer/A] \
    -buffer_cell [lindex $delay_cells 0] -location [list $centre_x $y] \
    -buffer_name ${port}_slice_delay -net_name ${port}_slice_delay] \
    [list mean_arrival $slice_pins $port] $pin_target $cell_delay]
  size_chain $slice_delays $delay_cells [list mean_arrival $slice_pins $port] $pin_target
  size_columns $port $column_buffers $column_pins $branch_cells $pin_target $slew_limit

  # REGISTER INSERTION
  # The top's registers are brought to the mean of the slices' flops, which is the mean of the
  # slice pins with the slice's own latency behind them.
  set registers [register_pins $port]
  set register_target [expr {[mean_arrival $slice_pins $port] + $latency}]
  set measure [list mean_arrival $registers $port]
  lappend register_delays {*}[grow_chain [list insert_buffer -net [[output_net [lindex $register_delays end]] getName] \
    -buffer_cell [lindex $delay_cells 0] -location [list $centre_x $y] \
    -buffer_name ${port}_register_delay -net_name ${port}_register_delay] $measure $register_target]
  size_chain $register_delays $delay_cells $measure $register_target
  lappend branch_buffers {*}$slice_delays {*}$register_delays

  # The branch buffers are kept as sized from here on.
  foreach inst $branch_buffers {
    set_dont_touch [get_cells [$inst getName]]
  }
  set insertion [clock_insertion $port slow $slice_pins]
  puts [format "post_cts: %s slice pins %.1f to %.1f ps, slice flops %.1f ps on average with the slice's\
%.1f ps, top registers %.1f ps, %d slice and %d register delay cells" $port [dict get $insertion min] \
    [dict get $insertion max] [expr {[dict get $insertion mean] + $latency}] $latency \
    [{*}$measure] [llength $slice_delays] [llength $register_delays]]
  if {[llength $trunk_delays]} {
    puts "post_cts: $port trunk delay cells [llength $trunk_delays]"
  }
}
global_connect

# SCAN ENABLE
# The constraints hold scan_en constant in both modes, so timing repair never sees the slew
# of its tree, which sign-off checks all the same. Its tree is repaired here once with the
# case analysis lifted, with a margin for the routed wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which exists only now.
source $::env(TIMING_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
puts "post_cts: ports buffered again: [buffer_bare_ports BUFx2_ASAP7_75t_R]"
detailed_placement
check_placement -verbose
