# DROP LOGIC
# The netlist keeps no name for the merge's drop net, nor for the cells that make it. The drop
# logic is taken as the cells in the combinational fan-in of DROP_COUNT that the merge's
# registers reach. drop_logic returns the DROP_COUNT flops and those cells.
proc drop_logic {block} {
  set drop_count {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.drop_count\[} [string map {\\ ""} [$inst getName]]]} {
      lappend drop_count $inst
    }
  }

  # Fan-in of the count's D pins, up to registers
  set cone [dict create]
  set sources {}
  set queue [lmap flop $drop_count {$flop findITerm D}]
  while {[llength $queue]} {
    set net [[lindex $queue 0] getNet]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cone [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        if {[string match u_merge.* [string map {\\ ""} [$inst getName]]]} {
          lappend sources $driver
        }
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }

  # Fan-out of the merge's registers within that cone
  set logic [dict create]
  set queue [lsort -unique $sources]
  while {[llength $queue]} {
    set net [[lindex $queue 0] getNet]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {![$load isInputSignal] || ![dict exists $cone $name] || [dict exists $logic $name]} {
        continue
      }
      dict set logic $name [$load getInst]
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue $output
        }
      }
    }
  }
  return [list $drop_count [dict values $logic]]
}
