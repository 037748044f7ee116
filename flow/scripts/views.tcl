# The block's settings list the libraries of the slow and fast corners. The typical corner
# takes the kit's typical libraries and the block's own.
set corner $::env(VIEW_CORNER)
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The constraints come without their port drivers, because a timing model counts the
# driver of the clock port into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)

# ABSTRACT
# Every layer that the block uses is closed over its whole outline, so the top reaches
# the block only at its pins and routes over it on the layers above.
#
# The supply grid reaches beyond the outline: the rails on the outline's edges are centred on
# them, and the vias that join those rails to the straps bring their metal with them (17 nm
# of M3 and 23 nm of M5 at the slice's north and south edges). The abstract's own covering
# rectangles are cut back to the outline afterwards (clip_abstract.py), so each routing-layer
# shape of the grid that reaches beyond the outline is listed in VIEW_BEYOND, one line each
# (layer, then the part beyond the outline in microns), and is added back as an obstruction
# of its own, for the top's router to keep its spacing from. The vias' cuts beyond the outline
# lie inside that metal. A signal wire beyond the outline has no such line and stops the run.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set dbu [[$block getTech] getDbUnitsPerMicron]

  # The parts of a box beyond the die: up to four boxes, north and south across the whole
  # width of the box, east and west beside the die.
  proc beyond_parts {box die_box} {
    lassign $box x0 y0 x1 y1
    lassign $die_box dx0 dy0 dx1 dy1
    set parts {}
    if {$y1 > $dy1} { lappend parts [list $x0 [expr {max($y0, $dy1)}] $x1 $y1] }
    if {$y0 < $dy0} { lappend parts [list $x0 $y0 $x1 [expr {min($y1, $dy0)}]] }
    set ym0 [expr {max($y0, $dy0)}]
    set ym1 [expr {min($y1, $dy1)}]
    if {$ym1 > $ym0} {
      if {$x1 > $dx1} { lappend parts [list [expr {max($x0, $dx1)}] $ym0 $x1 $ym1] }
      if {$x0 < $dx0} { lappend parts [list $x0 $ym0 [expr {min($x1, $dx0)}] $ym1] }
    }
    return $parts
  }

  set lines {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set bbox [$wire getBBox]
      if {[llength [beyond_parts [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $die_box]] > 0} {
        error "views: the signal net [$net getName] has wires beyond the block's outline"
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set shapes {}
          foreach shape [$sbox getViaBoxes] {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } else {
          set shapes [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
        foreach shape $shapes {
          set layer [lindex $shape 0]
          if {[$layer getType] ne "ROUTING"} {
            continue
          }
          foreach part [beyond_parts [lrange $shape 1 end] $die_box] {
            lappend lines [format "%s %.4f %.4f %.4f %.4f" [$layer getName] \
              {*}[lmap value $part {expr {double($value) / $dbu}}]]
          }
        }
      }
    }
  }
  set file [open $::env(VIEW_BEYOND) w]
  foreach line [lsort -unique $lines] {
    puts $file $line
  }
  close $file
  puts "views: [llength [lsort -unique $lines]] grid shapes reach beyond the outline, listed in $::env(VIEW_BEYOND)"
}
