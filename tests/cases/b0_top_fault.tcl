read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# core_data[31] takes A0's next state again, the input of the ECO's inverter on that path, so
# bit 31 of DROP_COUNT no longer reads the flag.
set read ""
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.core_data\[31\]\$} [string map {\\ ""} [$inst getName]]]} {
    set read $inst
  }
}
set inverted [$block findNet b0_read_next_n]
if {$read eq "" || $inverted eq "NULL"} {
  error "b0_top_fault: no core_data\[31\] flop or no net b0_read_next_n"
}
foreach iterm [$inverted getITerms] {
  if {[$iterm isOutputSignal]} {
    set old [[[$iterm getInst] findITerm A] getNet]
  }
}
[$read findITerm D] disconnect
[$read findITerm D] connect $old
puts "b0_top_fault: [$read getName] D on [$old getName]"
write_db $::env(FAULT_OUT)
