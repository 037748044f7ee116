# PORT BUFFERS
# Timing repair may take out a port's buffer where the port's own path has slack to spare, as
# it did for ring_rst_n, and the block's ports must each meet a buffer. A port whose net
# reaches any other cell gets a new buffer beside its pin.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set name [string map {[ _ ] ""} [$bterm getName]]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name ${name}_port_buffer -net_name ${name}_port
    lappend added [$bterm getName]
  }
  return $added
}
