source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE
# The spine lies between the south row's slices and the north row's.
set spine_low [[[$block findInst u_slice0] getBBox] yMax]
set spine_high [[[$block findInst u_slice4] getBBox] yMin]
set die [$block getDieArea]

# NET SPANS
# A signal net counts at a cut when its pins lie on both sides of it and its box reaches the
# spine, since the slices close the horizontal layers over themselves.
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  if {$y_high < $spine_low || $y_low > $spine_high} {
    continue
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# TRACKS
# Horizontal tracks of M4 and M6 over the spine's height, which the top's wires have whole.
set tracks 0
foreach layer {M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  incr tracks [expr {($spine_high - $spine_low) / $pitch}]
}

# CUTS
# Every 5 um across the die.
set worst 0
set worst_x 0
for {set x 0} {$x <= [$die xMax]} {incr x [expr {5 * $dbu}]} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr count
    }
  }
  puts [format "spine_demand cut x %.1f um nets %d" [expr {$x / double($dbu)}] $count]
  if {$count > $worst} {
    set worst $count
    set worst_x $x
  }
}
puts [format "spine_demand spine %.2f um high, M4 and M6 tracks %d, worst cut x %.1f um, nets %d, share %.1f%%" \
  [expr {($spine_high - $spine_low) / double($dbu)}] $tracks [expr {$worst_x / double($dbu)}] $worst \
  [expr {100.0 * $worst / $tracks}]]
