read_db $::env(ODB_FILE)
source $::env(DESIGN_DIR)/netlist_trace.tcl

set block [ord::get_db_block]

proc is_hold_buffer { inst } {
  return [string match hold* [$inst getName]]
}

# endpoint class of one load pin
proc pin_class { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    return sram
  }
  if { [$master isSequential] } {
    if { $pin eq "SI" } {
      return scan
    }
    if { $pin eq "SE" } {
      return scan_enable
    }
    return register
  }
  if { [string match ICG* [$master getName]] } {
    return clock_gate
  }
  return logic
}

# Each hold buffer is followed through the buffers behind it to the pins that
# it delays, and counted once, by the class of those pins.
proc endpoint_classes { inst } {
  set classes {}
  set frontier [list $inst]
  set seen [dict create]
  while { $frontier ne "" } {
    set next {}
    foreach buffer $frontier {
      if { [dict exists $seen $buffer] } {
        continue
      }
      dict set seen $buffer 1
      foreach output [$buffer getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
          if { [$bterm getIoType] eq "OUTPUT" } {
            lappend classes port
          }
        }
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set load_inst [$load getInst]
          set load_master [$load_inst getMaster]
          if { ![$load_master isSequential] && ![$load_master isBlock]
               && [llength [signal_inputs $load_inst]] == 1 } {
            # buffers and inverters in the way, the repair's own or others
            lappend next $load_inst
          } else {
            lappend classes [pin_class $load]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $classes]
}

# whether the buffer's input comes from an input port, through buffers alone
proc from_port { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [[lindex [signal_inputs $inst] 0] getNet]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return 1
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" || [llength [signal_inputs [$driver getInst]]] != 1
         || [[[$driver getInst] getMaster] isSequential] } {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr total
  set classes [endpoint_classes $inst]
  if { [llength $classes] == 0 } {
    set class unloaded
  } elseif { [llength $classes] == 1 } {
    set class [lindex $classes 0]
  } else {
    set class mixed
  }
  if { $class in {register scan} && [from_port $inst] } {
    set class input_$class
  }
  dict incr counts $class
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
       || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  incr cells
}

foreach class {scan sram register input_register input_scan port logic clock_gate scan_enable mixed unloaded} {
  set count [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
  puts [format "HOLD %-12s %6d" $class $count]
}
puts [format "HOLD %-12s %6d of %d cells (%.1f%%)" total $total $cells [expr { 100.0 * $total / $cells }]]
