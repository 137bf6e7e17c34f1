proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if { [string match ICG* [[$inst getMaster] getName]] && $clock_input ne "NULL" } {
      set iterm $clock_input
    } elseif { [llength [signal_inputs $inst]] == 1 } {
      set iterm [lindex [signal_inputs $inst] 0]
    } else {
      utl::error FLW 970 "Clock of [[$iterm getInst] getName] passes through [$inst getName], which is no buffer or clock gate."
    }
  }
  utl::error FLW 971 "Clock path of [[$iterm getInst] getName] is too deep."
}

# Registers and ports within a few gates before a data pin.
proc data_sources { iterm } {
  set sources {}
  set pins [list $iterm]
  for { set depth 0 } { $depth < 4 && $pins ne "" } { incr depth } {
    set further {}
    foreach pin $pins {
      set net [$pin getNet]
      if { $net eq "NULL" } {
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        lappend sources port
      }
      set driver [driver_of $net]
      if { $driver eq "" } {
        continue
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] isSequential] } {
        lappend sources $inst
      } else {
        lappend further {*}[signal_inputs $inst]
      }
    }
    set pins $further
  }
  return [lsort -unique $sources]
}

# Spare cells of the islands, which no chain, repair or count of the function takes.
proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}
