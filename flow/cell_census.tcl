read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set report [open $::env(CENSUS_FILE) w]

proc out { {line ""} } {
  puts $::report $line
}

proc kind_of { master } {
  switch -glob -- [$master getName] {
    DFF* - SDF* { return flop }
    DHL* - DLL* { return latch }
    ICG* { return clock_gate }
    INV* { return inverter }
    HB* { return delay }
    BUF* { return buffer }
    TIE* { return tie }
  }
  return logic
}

proc row { label values } {
  set line [format %-16s $label]
  foreach value $values {
    append line [format %12s $value]
  }
  out $line
}

proc signal_pins { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

# standard cells, as the target check counts them
set macros {}
set placed {}
set excluded [dict create taps 0 fill 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    dict incr excluded taps
  } elseif { [$master isFiller] } {
    dict incr excluded fill
  } elseif { [string match DECAP* [$master getName]] } {
    dict incr excluded decap
  } else {
    lappend placed $inst
  }
}

# origin by name
# Layout names its cells by purpose. The SRAM clock leaves are named after their macro and count as
# clock tree here, where the target check counts them as synthesized.
set origins {
  spares {spare_*}
  hold {hold*}
  clock_tree {clkbuf* clkload* clkinv* cts* *_clock_buffer}
  ports {input* output*}
  repair {rebuffer* load_slew* max_cap* max_length* split* wire* fanout* buffer* place*}
  rebuilt {remap* clone*}
  scan {scan_in_tie*}
}
set origin_names [concat synthesis [dict keys $origins]]

# unit by name, the top-level instance before the first dot
set units {}
foreach inst [concat $placed $macros] {
  if { [regexp {^(u_[^./\\]+)[./\\]} [$inst getName] -> unit] && $unit ni $units } {
    lappend units $unit
  }
}
set units [lsort $units]

array set origin {}
array set kind {}
array set unit_of {}
foreach inst $placed {
  set name [$inst getName]
  set origin($inst) synthesis
  foreach {class patterns} $origins {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set origin($inst) $class
        break
      }
    }
    if { $origin($inst) ne "synthesis" } {
      break
    }
  }
  set kind($inst) [kind_of [$inst getMaster]]
  if { $origin($inst) eq "synthesis" } {
    foreach unit $units {
      if { [string match $unit.* $name] || [string match $unit\\* $name] || [string match $unit/* $name] } {
        set unit_of($inst) $unit
        break
      }
    }
  }
}
foreach inst $macros {
  regexp {^(u_[^./\\]+)} [$inst getName] -> unit_of($inst)
}

# unit by connection
# A cell without a unit in its name takes that of the nearest named register, clock gate or macro that it
# feeds, and failing that of the nearest one that feeds it.
set front {}
foreach inst [concat $placed $macros] {
  if { [info exists unit_of($inst)] } {
    lappend front $inst
  }
}
while { $front ne "" } {
  set next {}
  foreach inst $front {
    foreach iterm [signal_pins $inst in] {
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if { [$driver isOutputSignal] && [info exists kind($source)] && ![info exists unit_of($source)] } {
          set unit_of($source) $unit_of($inst)
          lappend next $source
        }
      }
    }
  }
  set front $next
}
set front {}
foreach inst [concat $placed $macros] {
  if { [info exists unit_of($inst)] } {
    lappend front $inst
  }
}
while { $front ne "" } {
  set next {}
  foreach inst $front {
    foreach iterm [signal_pins $inst out] {
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if { [$load isInputSignal] && [info exists kind($sink)] && ![info exists unit_of($sink)] } {
          set unit_of($sink) $unit_of($inst)
          lappend next $sink
        }
      }
    }
  }
  set front $next
}
set unattributed 0
foreach inst $placed {
  if { ![info exists unit_of($inst)] } {
    set unit_of($inst) none
    incr unattributed
  }
}

# tables
set kinds {flop latch clock_gate inverter buffer delay tie logic}
array set count {}
foreach inst $placed {
  set key [expr { $origin($inst) eq "synthesis" ? $unit_of($inst) : $origin($inst) }]
  incr count($key,$kind($inst))
  incr count($key,total)
  incr count(all,$kind($inst))
  incr count(added,$unit_of($inst),$origin($inst))
  incr count(added,$unit_of($inst),total)
  incr count(added,total,$origin($inst))
}

out "Cell census of $::env(ODB_FILE)"
out ""
out [format "Placed cells %d: standard cells less taps, fill and decap, as the target check counts them." [llength $placed]]
out [format "Left out: macros %d, taps %d, fill %d, decap %d." [llength $macros] \
  [dict get $excluded taps] [dict get $excluded fill] [dict get $excluded decap]]
out [format "Cells that neither name a unit nor connect to a named cell: %d." $unattributed]
out ""
out "Placed cells by unit and kind (layout's own cells in rows of their own)"
row unit [concat $kinds total]
set rows [concat $units none [lrange $origin_names 1 end]]
foreach key $rows {
  if { ![info exists count($key,total)] } {
    continue
  }
  set values {}
  foreach column [concat $kinds total] {
    lappend values [expr { [info exists count($key,$column)] ? $count($key,$column) : 0 }]
  }
  row $key $values
}
set values {}
foreach column $kinds {
  lappend values [expr { [info exists count(all,$column)] ? $count(all,$column) : 0 }]
}
row total [concat $values [llength $placed]]
out ""
out "Placed cells by origin and the unit that they serve"
row unit [concat $origin_names total]
foreach unit [concat $units none] {
  if { ![info exists count(added,$unit,total)] } {
    continue
  }
  set values {}
  foreach column [concat $origin_names total] {
    lappend values [expr { [info exists count(added,$unit,$column)] ? $count(added,$unit,$column) : 0 }]
  }
  row $unit $values
}
set values {}
foreach column $origin_names {
  lappend values [expr { [info exists count(added,total,$column)] ? $count(added,total,$column) : 0 }]
}
row total [concat $values [llength $placed]]

# inverters by what they sit between
# Buffers and delay cells are looked through on both sides. A register's output here is a flop's QN, and
# a register input its data or scan input.
proc source_of { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return none
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      return macro
    }
    set kind [kind_of [$inst getMaster]]
    if { $kind in {buffer delay} && [llength [signal_pins $inst in]] == 1 } {
      set iterm [lindex [signal_pins $inst in] 0]
      continue
    }
    return $kind
  }
  return logic
}

proc loads_of { iterm } {
  set loads {}
  set nets [list [$iterm getNet]]
  while { $nets ne "" } {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          lappend loads port
        }
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          lappend loads macro
          continue
        }
        set kind [kind_of $master]
        if { $kind in {buffer delay} } {
          foreach output [signal_pins $inst out] {
            lappend further [$output getNet]
          }
        } elseif { $kind in {flop latch} } {
          switch -- [[$load getMTerm] getName] {
            D { lappend loads data }
            SI { lappend loads scan_in }
            SE { lappend loads scan_enable }
            CLK { lappend loads clock }
            default { lappend loads data }
          }
        } elseif { $kind eq "clock_gate" } {
          lappend loads clock_gate
        } else {
          lappend loads $kind
        }
      }
    }
    set nets $further
  }
  return [lsort -unique $loads]
}

set sources {flop inverter logic port macro clock_gate tie none}
set load_classes {registers macros ports storage logic unloaded}
array set inverters {}
array set inverter_inputs {}
foreach inst $placed {
  if { $kind($inst) ne "inverter" } {
    continue
  }
  set input [lindex [signal_pins $inst in] 0]
  set output [lindex [signal_pins $inst out] 0]
  if { $input eq "" || $output eq "" } {
    continue
  }
  set source [source_of $input]
  if { $source ni $sources } {
    set source logic
  }
  set loads {}
  foreach load [loads_of $output] {
    lappend loads [expr { $load in {data scan_in scan_enable clock} ? "register" : $load }]
  }
  set loads [lsort -unique $loads]
  if { $loads eq "" } {
    set load_class unloaded
  } elseif { $loads eq "register" } {
    set load_class registers
  } elseif { $loads eq "macro" } {
    set load_class macros
  } elseif { $loads eq "port" } {
    set load_class ports
  } elseif { [lsearch -not -regexp $loads {^(register|macro|port)$}] < 0 } {
    set load_class storage
  } else {
    set load_class logic
  }
  set group [expr { $origin($inst) eq "synthesis" ? "synthesis" : "layout" }]
  foreach key [list $source,$load_class $source,total total,$load_class total,total] {
    incr inverters($key,$group)
    incr inverters($key,all)
  }
  lappend inverter_inputs([$input getNet]) $inst
}
set shared 0
foreach net [array names inverter_inputs] {
  incr shared [expr { [llength $inverter_inputs($net)] - 1 }]
}

out ""
out "Inverters by source (rows) and loads (columns), buffers and delay cells looked through"
out "A register source is a flop's QN. Storage means registers, macro pins and ports only, logic any other gate."
foreach group {all synthesis layout} {
  if { ![info exists inverters(total,total,$group)] } {
    continue
  }
  out ""
  out "$group inverters"
  row source [concat $load_classes total]
  foreach source [concat $sources total] {
    set values {}
    foreach load_class [concat $load_classes total] {
      lappend values [expr { [info exists inverters($source,$load_class,$group)] ? $inverters($source,$load_class,$group) : 0 }]
    }
    if { [lindex $values end] > 0 } {
      row $source $values
    }
  }
}
out ""
out [format "Inverters on a net that another inverter already reads: %d." $shared]

# layout buffers by the pins that they lead to
set pin_classes {data scan_in scan_enable clock clock_gate macro port logic mixed}
array set leads {}
array set follows {}
foreach inst $placed {
  if { $origin($inst) eq "synthesis" || $kind($inst) ni {buffer delay inverter} } {
    continue
  }
  set output [lindex [signal_pins $inst out] 0]
  if { $output eq "" } {
    continue
  }
  set loads {}
  foreach load [loads_of $output] {
    lappend loads [expr { $load in $pin_classes ? $load : "logic" }]
  }
  set loads [lsort -unique $loads]
  set class [expr { [llength $loads] == 1 ? $loads : "mixed" }]
  incr leads($origin($inst),$class)
  incr leads($origin($inst),total)
  set input [lindex [signal_pins $inst in] 0]
  set source [expr { $input eq "" ? "none" : [source_of $input] }]
  incr follows($origin($inst),[expr { $source in $sources ? $source : "logic" }])
}
if { [array size leads] > 0 } {
  out ""
  out "Buffers, delay cells and inverters that layout added, by the pins that they lead to (through buffers)"
  row origin [concat $pin_classes total]
  foreach class [lrange $origin_names 1 end] {
    if { ![info exists leads($class,total)] } {
      continue
    }
    set values {}
    foreach column [concat $pin_classes total] {
      lappend values [expr { [info exists leads($class,$column)] ? $leads($class,$column) : 0 }]
    }
    row $class $values
  }
  out ""
  out "The same cells by the driver that they follow (through buffers)"
  row origin [concat $sources total]
  foreach class [lrange $origin_names 1 end] {
    if { ![info exists leads($class,total)] } {
      continue
    }
    set values {}
    foreach column $sources {
      lappend values [expr { [info exists follows($class,$column)] ? $follows($class,$column) : 0 }]
    }
    row $class [concat $values $leads($class,total)]
  }
}

# structural copies
# Two cells are copies where they have the same master and the same nets on the same input pins, seen
# through buffers and delay cells. For registers only data and clock count, since scan stitching gives
# every copy its own scan input.
proc root_net { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return $net
    }
    set inst [$driver getInst]
    set inputs [signal_pins $inst in]
    if { [[$inst getMaster] isBlock] || [kind_of [$inst getMaster]] ni {buffer delay} || [llength $inputs] != 1 } {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

array set signature {}
foreach inst $placed {
  set pins {}
  foreach iterm [signal_pins $inst in] {
    set pin [[$iterm getMTerm] getName]
    if { $kind($inst) eq "flop" && $pin ni {D CLK} } {
      continue
    }
    lappend pins $pin [root_net [$iterm getNet]]
  }
  if { $pins eq "" } {
    continue
  }
  lappend signature([list [[$inst getMaster] getName] $pins]) $inst
}
array set copies {}
foreach key [array names signature] {
  set group $signature($key)
  if { [llength $group] < 2 } {
    continue
  }
  set first [lindex $group 0]
  set column [expr { $origin($first) eq "synthesis" ? "synthesis" : "layout" }]
  incr copies($kind($first),$column) [expr { [llength $group] - 1 }]
  incr copies($kind($first),groups)
  incr copies(total,groups)
  incr copies(total,$column) [expr { [llength $group] - 1 }]
}
out ""
out "Copies: cells with the master and input nets of another cell, beyond the first of each set"
out [format "%-16s%12s%12s%12s" kind sets synthesis layout]
foreach kind_name [concat $kinds total] {
  set values {}
  foreach column {groups synthesis layout} {
    lappend values [expr { [info exists copies($kind_name,$column)] ? $copies($kind_name,$column) : 0 }]
  }
  if { [lrange $values 1 end] ne {0 0} } {
    out [format "%-16s%12s%12s%12s" $kind_name {*}$values]
  }
}

close $report
puts "Cell census of [llength $placed] placed cells written to $::env(CENSUS_FILE)."
