set out $::env(B0_OUT)
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)

# DESIGN
# The slow libraries give the cells' functions, by which the script checks polarities.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(B0_START_DB)
set block [ord::get_db_block]

# QUERIES
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc one_cell {pattern} {
  set found [cells_matching $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain_name $inst]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc centre_of {cells} {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    lassign [location $inst] cell_x cell_y
    set x [expr {$x + $cell_x / [llength $cells]}]
    set y [expr {$y + $cell_y / [llength $cells]}]
  }
  return [list $x $y]
}

proc distance {inst point} {
  lassign [location $inst] x y
  lassign $point to_x to_y
  return [expr {hypot($x - $to_x, $y - $to_y)}]
}

# Liberty function of an output pin, and the cells that only buffer or invert
proc cell_function {master pin} {
  global functions
  set key [$master getName]/$pin
  if {![info exists functions($key)]} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    set functions($key) [get_property [lindex [get_lib_pins -of_objects $cell -filter "name == $pin"] 0] function]
  }
  return $functions($key)
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# 0 for a buffer, 1 for an inverter, empty for any other cell
proc inversion {inst} {
  set master [$inst getMaster]
  set inputs [inputs_of $inst]
  set output [output_of $inst]
  if {[$master isSequential] || [$master isBlock] || [llength $inputs] != 1 || $output eq ""} {
    return ""
  }
  set input [[[lindex $inputs 0] getMTerm] getName]
  set function [string map {( "" ) "" " " ""} [cell_function $master [[$output getMTerm] getName]]]
  if {$function eq $input} {
    return 0
  } elseif {$function eq "!$input"} {
    return 1
  }
  return ""
}

# A signal is the net that carries it and every copy behind buffers and inverters, each
# with 1 where the copy carries the complement.
proc signal_copies {net polarity} {
  set copies [dict create $net $polarity]
  set queue [list $net $polarity]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set flip [inversion $inst]
      if {$flip eq ""} {
        continue
      }
      set copy [[output_of $inst] getNet]
      if {$copy ne "NULL" && ![dict exists $copies $copy]} {
        dict set copies $copy [expr {$polarity ^ $flip}]
        lappend queue $copy [expr {$polarity ^ $flip}]
      }
    }
  }
  return $copies
}

# The copy of a signal with the given polarity whose nearest pin lies nearest a point
proc nearest_copy {copies polarity point} {
  set best ""
  set best_distance inf
  dict for {net copy_polarity} $copies {
    if {$copy_polarity != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gap [distance [$iterm getInst] $point]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco: no copy of the signal of [[dict keys $copies] getName] has polarity $polarity"
  }
  return $best
}

# Nets and registers in the combinational fan-in of input pins, stopping at the nets given
proc fanin {iterms {stops {}}} {
  set nets [dict create]
  set registers [dict create]
  set queue $iterms
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $nets $net] || [dict exists $stops $net]} {
      continue
    }
    dict set nets $net 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      dict set registers $inst 1
      continue
    }
    lappend queue {*}[inputs_of $inst]
  }
  return [list $nets $registers]
}

# Logic value of a net from the values given to nets, by the cells' functions. Every path
# must end on a net with a value: a register's output, a port or a constant cell.
proc net_value {net} {
  global values
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "eco: the check reached [$net getName], which has no driver and no value"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    error "eco: the check reached [plain_name $inst], which it gave no value"
  }
  set function [cell_function [$inst getMaster] [[$driver getMTerm] getName]]
  set term [subst [regsub -all {[A-Za-z_]\w*} $function {[net_value [pin_net $inst &]]}]]
  set value [expr [string map {* && + ||} $term]]
  dict set values $net $value
  return $value
}

proc evaluate {net given} {
  global values
  set values $given
  return [net_value $net]
}

# REGISTERS
# Every register keeps its RTL name and polarity. The scan flops have QN alone, so their
# output net carries the complement.
set drop_count [cells_matching {^u_regs\.drop_count\[\d+\]\$}]
if {[llength $drop_count] != 16} {
  error "eco: [llength $drop_count] DROP_COUNT flops found, expected 16"
}
set count_low [one_cell {^u_regs\.drop_count\[0\]\$}]
set strobe [one_cell {^u_ring\.reg_strobe\$}]
set write [one_cell {^u_ring\.reg_write\$}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [one_cell "^u_ring\\.reg_addr\\\[$bit\\\]\\$"]
}
set core_reset [one_cell {^u_reset_sync\.core_rst_n\$}]
set read_flop [one_cell {^u_ring\.core_data\[31\]\$}]

set signals [dict create]
dict set signals reg_strobe [signal_copies [pin_net $strobe QN] 1]
dict set signals reg_write [signal_copies [pin_net $write QN] 1]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set signals reg_addr$bit [signal_copies [pin_net [lindex $address $bit] QN] 1]
}
dict set signals core_rst_n [signal_copies [pin_net $core_reset QN] 1]

# DROP NET
# Flat synthesis may pull the merge's drop logic into the register file, so the drop is
# found by structure: of the nets that every DROP_COUNT flop reads, the nearest one whose
# fan-in holds registers of the merge and none of the register file or the ring stage. The
# merge must reach DROP_COUNT through it alone.
set common {}
foreach flop $drop_count {
  set nets [lindex [fanin [list [$flop findITerm D]]] 0]
  if {$flop eq [lindex $drop_count 0]} {
    set common [dict keys $nets]
  } else {
    set common [lmap net $common {expr {[dict exists $nets $net] ? $net : [continue]}}]
  }
}
set drop ""
foreach net $common {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set sources [lmap inst [dict keys [lindex [fanin [inputs_of [$driver getInst]]] 1]] {plain_name $inst}]
  if {[lsearch -regexp $sources {^u_merge\.}] >= 0 && [lsearch -regexp $sources {^u_(regs|ring)\.}] < 0} {
    set drop $net
    break
  }
}
if {$drop eq ""} {
  error "eco: no net of the merge reaches every DROP_COUNT flop"
}
set beyond [lmap inst [dict keys [lindex [fanin [lmap flop $drop_count {$flop findITerm D}] [dict create $drop 1]] 1]] {
  plain_name $inst
}]
if {[lsearch -regexp $beyond {^u_merge\.}] >= 0} {
  error "eco: the merge reaches DROP_COUNT past [$drop getName] as well"
}

# The drop's polarity is read from bit 0, which counts from 0 to 1 on a drop while the core
# runs and no write clears it.
set idle [dict create [pin_net $core_reset QN] 0 [pin_net $strobe QN] 1 [pin_net $write QN] 1]
foreach flop [concat $drop_count $address] {
  dict set idle [pin_net $flop QN] 1
}
set counts {}
foreach value {0 1} {
  lappend counts [evaluate [pin_net $count_low D] [dict replace $idle $drop $value]]
}
switch $counts {
  {0 1} {set drop_polarity 0}
  {1 0} {set drop_polarity 1}
  default {error "eco: DROP_COUNT bit 0 does not follow [$drop getName]"}
}

# The copies are counted from the first net of the drop's chain of buffers.
set drop_root $drop
while {[set driver [driver_of $drop_root]] ne "" && [set flip [inversion [$driver getInst]]] ne ""} {
  set drop_root [[lindex [inputs_of [$driver getInst]] 0] getNet]
  set drop_polarity [expr {$drop_polarity ^ $flip}]
}
dict set signals drop [signal_copies $drop_root $drop_polarity]
puts "eco: drop net [$drop_root getName] (polarity $drop_polarity), [dict size [dict get $signals drop]] copies"

# READ PATH OF BIT 31
# A0 reads bit 31 of DROP_COUNT as 0, so synthesis left reg_rdata[31] out of the next state
# of core_data[31]. The flag is ORed into that next state, which is exact only while A0's
# next state is 0 whenever reg_strobe is high.
set read_next [pin_net $read_flop D]
dict set signals read_next [dict create $read_next 0]
set read_sources [dict keys [lindex [fanin [list [$read_flop findITerm D]]] 1]]
set others [lsearch -all -inline -not -exact $read_sources $strobe]
for {set pattern 0} {$pattern < 1 << [llength $others]} {incr pattern} {
  set given [dict create [pin_net $strobe QN] 0]
  foreach inst $others {
    dict set given [[output_of $inst] getNet] [expr {($pattern >> [lsearch $others $inst]) & 1}]
  }
  if {[evaluate $read_next $given]} {
    error "eco: the next state of core_data\[31\] can be 1 while reg_strobe is high"
  }
}
puts "eco: next state of core_data\[31\] on [$read_next getName], from [llength $read_sources] registers"

# SPARES
# A spare is free while its data inputs are on its group's tie net. The spare flops are
# already on clk and on a scan chain, so only their D is tied.
proc tied_inputs {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [list [$inst findITerm D]]
  }
  return [inputs_of $inst]
}

set spares {}
foreach inst [cells_matching {^spare_group\d+_}] {
  regexp {^(spare_group\d+)_} [plain_name $inst] -> group
  set inputs [tied_inputs $inst]
  set tied [lmap iterm $inputs {expr {[[$iterm getNet] getName] eq "${group}_low" ? 1 : [continue]}}]
  if {[llength $inputs] && [llength $tied] == [llength $inputs]} {
    lappend spares $inst
  }
}

proc take_spare {cell point} {
  global spares
  set best ""
  foreach inst $spares {
    if {[string match ${cell}_* [[$inst getMaster] getName]] && ($best eq "" || [distance $inst $point] < [distance $best $point])} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $cell is left"
  }
  set spares [lsearch -all -inline -not -exact $spares $best]
  return $best
}

# CLK must come from the clk port through buffers alone.
proc clocked_by {inst port} {
  set net [pin_net $inst CLK]
  while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] < 0} {
    set driver [driver_of $net]
    if {$driver eq "" || [inversion [$driver getInst]] ne "0"} {
      return 0
    }
    set net [[lindex [inputs_of [$driver getInst]] 0] getNet]
  }
  return 1
}

set anchors [dict create \
  count [centre_of $drop_count] \
  low_address [centre_of [lrange $address 0 3]] \
  high_address [centre_of [lrange $address 4 7]] \
  read [location $read_flop]]
puts [format "eco: spare cells free %d, DROP_COUNT at (%.1f, %.1f), core_data\[31\] at (%.1f, %.1f)" \
  [llength $spares] {*}[dict get $anchors count] {*}[dict get $anchors read]]

set flag_flop [take_spare SDFHx1 [dict get $anchors count]]
if {![clocked_by $flag_flop clk]} {
  error "eco: the spare flop [plain_name $flag_flop] is not clocked by clk"
}
dict set signals drop_flag [dict create [pin_net $flag_flop QN] 1]

# FLAG LOGIC
# Each gate comes from the free spare of its cell nearest its anchor, and each input from
# the copy of its signal nearest that spare. A leading ! names the signal's complement.
set logic {
  address_bits_01   NAND2x1 low_address  {A !reg_addr0 B !reg_addr1}
  address_bits_23   NAND2x1 low_address  {A !reg_addr2 B !reg_addr3}
  address_low_zero  NOR2x1  low_address  {A address_bits_01 B address_bits_23}
  address_bits_45   NAND2x1 high_address {A !reg_addr4 B !reg_addr5}
  address_bits_67   NAND2x1 high_address {A !reg_addr6 B !reg_addr7}
  address_high_zero NOR2x1  high_address {A address_bits_45 B address_bits_67}
  address_nonzero   NAND2x1 count        {A address_low_zero B address_high_zero}
  register_write    NOR2x1  count        {A !reg_strobe B !reg_write}
  register_write_n  INVx1   count        {A register_write}
  drop_count_clear  NOR2x1  count        {A register_write_n B address_nonzero}
  drop_flag_hold    NOR2x1  count        {A !drop_flag B drop_count_clear}
  drop_flag_next_n  AOI22x1 count        {A1 core_rst_n A2 drop B1 core_rst_n B2 drop_flag_hold}
  drop_flag_next    INVx1   count        {A drop_flag_next_n}
  drop_count_read   NOR2x1  count        {A !reg_strobe B address_nonzero}
  drop_flag_set     INVx1   count        {A !drop_flag}
  drop_flag_read_n  NAND2x1 count        {A drop_count_read B drop_flag_set}
  read_next_n       INVx1   read         {A read_next}
  read_next_b0      NAND2x1 read         {A drop_flag_read_n B read_next_n}
}

proc tap {source point} {
  global signals
  set polarity [string match !* $source]
  return [nearest_copy [dict get $signals [string trimleft $source !]] $polarity $point]
}

# Pins change only with dont_touch lifted, and the spares keep theirs.
proc reconnect {iterm net} {
  global lost gained
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    dict set lost [$iterm getNet] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set gained $net 1
  $inst setDoNotTouch $kept
}

# ROUTE RECORD
# Every net's wire is kept as its encoding, to tell afterwards which nets the router changed.
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set code {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_code $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CONNECT
set lost [dict create]
set gained [dict create]
set outputs [dict create]
set used [list $flag_flop]
set_routing_layers -signal $min_layer-$max_layer
global_route -start_incremental

foreach {name cell anchor pins} $logic {
  set gate [take_spare $cell [dict get $anchors $anchor]]
  set point [location $gate]
  foreach {pin source} $pins {
    reconnect [$gate findITerm $pin] [tap $source $point]
  }
  set output [odb::dbNet_create $block b0_$name]
  reconnect [output_of $gate] $output
  dict set signals $name [dict create $output 0]
  dict set outputs $name $output
  lappend used $gate
  puts [format "eco: %-18s %-8s %-24s at (%.1f, %.1f)" $name $cell [plain_name $gate] {*}$point]
}
reconnect [$flag_flop findITerm D] [dict get $outputs drop_flag_next]
reconnect [$read_flop findITerm D] [dict get $outputs read_next_b0]
puts [format "eco: %-18s %-8s %-24s at (%.1f, %.1f)" drop_flag SDFHx1 [plain_name $flag_flop] {*}[location $flag_flop]]

# LOGIC CHECK
# The new logic is evaluated against the stepping before it is routed: the flag clears on a
# core reset, sets on a drop, clears on a write to DROP_COUNT and holds otherwise, and bit 31
# reads it at address 0 while A0's next state stays as it was.
proc register_values {strobe_value write_value address_value flag_value} {
  global strobe write address flag_flop
  set given [dict create [pin_net $strobe QN] [expr {!$strobe_value}] [pin_net $write QN] [expr {!$write_value}] \
    [pin_net $flag_flop QN] [expr {!$flag_value}]]
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set given [pin_net [lindex $address $bit] QN] [expr {!(($address_value >> $bit) & 1)}]
  }
  return $given
}

set flag_next [pin_net $flag_flop D]
set cases 0
foreach address_value {0 1 2 4 8 16 32 64 128} {
  for {set index 0} {$index < 32} {incr index} {
    lassign [lmap bit {4 3 2 1 0} {expr {($index >> $bit) & 1}}] strobe_value write_value flag_value running drop_value
    set given [register_values $strobe_value $write_value $address_value $flag_value]
    dict set given [pin_net $core_reset QN] [expr {!$running}]
    dict set given $drop_root [expr {$drop_value ^ $drop_polarity}]
    set clear [expr {$strobe_value && $write_value && $address_value == 0}]
    set expected [expr {!$running ? 0 : $drop_value ? 1 : $clear ? 0 : $flag_value}]
    if {[evaluate $flag_next $given] != $expected} {
      error "eco: the flag's next state is wrong for $given"
    }
    incr cases
  }
}

set read_others {}
foreach inst [dict keys [lindex [fanin [list [$read_flop findITerm D]]] 1]] {
  if {[lsearch -exact [concat $strobe $flag_flop $address] $inst] < 0} {
    lappend read_others $inst
  }
}
foreach address_value {0 1 128} {
  for {set pattern 0} {$pattern < 1 << [llength $read_others]} {incr pattern} {
    foreach {strobe_value flag_value} {0 0 0 1 1 0 1 1} {
      set given [dict create]
      foreach inst $read_others {
        dict set given [[output_of $inst] getNet] [expr {($pattern >> [lsearch $read_others $inst]) & 1}]
      }
      set given [dict merge $given [register_values $strobe_value 0 $address_value $flag_value]]
      set old [evaluate $read_next $given]
      set expected [expr {$old || ($strobe_value && $address_value == 0 && $flag_value)}]
      if {[evaluate [pin_net $read_flop D] $given] != $expected} {
        error "eco: the next state of core_data\[31\] is wrong for $given"
      }
      incr cases
    }
  }
}
puts "eco: logic check passed in $cases cases"

# ROUTE
# Nets that lost a pin lose their wire as well, and nets that only gained one keep theirs.
# The router cures antennas with metal alone, so that no cell is added.
foreach net [dict keys $lost] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -bridge_antennas \
  -output_drc $out/eco_drc.rpt

# ROUTE CHECKS
# Nothing may be added, moved, swapped or resized, and the clock nets keep their wires.
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: the cell count went from [dict size $cells_before] to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
    error "eco: the cell [plain_name $inst] was added, moved or changed"
  }
}

set touched [dict merge $lost $gained]
set rerouted 0
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  if {[wire_code $net] eq $before} {
    continue
  }
  if {[dict exists $touched $net]} {
    incr rerouted
  } else {
    lappend moved $name
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: the router changed the wire of the clock net $name"
    }
  }
}
set unrouted [lmap net [dict keys $touched] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
  error "eco: nets left without wire: $unrouted"
}
set faults [check_wiring]
set antennas [check_antennas]
set violations [file size $out/eco_drc.rpt]
puts "eco: [llength $used] spare cells used, [dict size $touched] nets touched, $rerouted of them rerouted"
puts "eco: [llength $moved] other nets moved by the router[expr {[llength $moved] ? ": [join $moved]" : ""}]"
puts "eco: clock nets unchanged, $faults wiring faults, $antennas antenna violations"
if {$faults || $antennas || $violations} {
  error "eco: the routed B0 top has faults, or the router left violations in eco_drc.rpt"
}

# RESULTS
# The database is written ahead of extraction, which would store its parasitics in it.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# The extraction rules hold one corner, so each corner's file holds the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast typical} {
  write_spef $out/final.$corner.spef
}
