# one corner a session, so that every arrival is that corner's
foreach file $::env(CLOCK_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB_FILE)
source $::env(DESIGN_DIR)/netlist_trace.tcl
source $::env(DESIGN_DIR)/line_buffer.tcl

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  read_spef $::env(SPEF_FILE)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

set block [ord::get_db_block]

# registers by clock, and those within a few gates of a port
set registers [dict create]
set port_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set port [clock_port $clock_pin]
  dict lappend registers $port [$inst getName]
  set d [$inst findITerm D]
  if { $d ne "NULL" && "port" in [data_sources $d] } {
    dict lappend port_registers $port [$inst getName]
    continue
  }
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      foreach bterm [[$output getNet] getBTerms] {
        dict lappend port_registers $port [$inst getName]
      }
      foreach load [[$output getNet] getITerms] {
        set load_inst [$load getInst]
        if { [$load isInputSignal] && [llength [signal_inputs $load_inst]] == 1 } {
          foreach buffer_output [$load_inst getITerms] {
            if { [$buffer_output isOutputSignal] && [$buffer_output getNet] ne "NULL"
                 && [llength [[$buffer_output getNet] getBTerms]] > 0 } {
              dict lappend port_registers $port [$inst getName]
            }
          }
        }
      }
    }
  }
}

# tree cells: buffers and inverters on clock nets, and clock gates
set tree_cells 0
set gates 0
set sram_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] } {
    incr gates
    continue
  }
  if { [$master isSequential] || [$master isBlock] || [llength [signal_inputs $inst]] != 1 } {
    continue
  }
  set input [[lindex [signal_inputs $inst] 0] getNet]
  if { $input ne "NULL" && [$input getSigType] eq "CLOCK" } {
    incr tree_cells
    if { [string match *_clock_buffer [$inst getName]] || [string match *_clock_tap [$inst getName]] } {
      incr sram_buffers
    }
  }
}

proc spread { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / $count }]
  return [format "min %.1f median %.1f max %.1f mean %.1f" [lindex $sorted 0] [lindex $sorted [expr { $count / 2 }]] [lindex $sorted end] $mean]
}

proc arrivals { names } {
  set values {}
  foreach name $names {
    lappend values [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  return $values
}

# regions of the floorplan, west to east, from the macro row
set macros [line_buffer_macros $block]
set ::column_edge [[$block getDieArea] xMax]
set ::west_edge 0
set ::east_edge [[$block getDieArea] xMax]
foreach slice [dict keys $macros] {
  foreach bank {0 1} {
    set box [[dict get $macros $slice $bank] getBBox]
    set ::column_edge [expr { min($::column_edge, [$box xMin]) }]
    if { $slice <= 1 } {
      set ::west_edge [expr { max($::west_edge, [$box xMax]) }]
    } else {
      set ::east_edge [expr { min($::east_edge, [$box xMin]) }]
    }
  }
}
proc region_of { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $x < $::column_edge } {
    return register_column
  } elseif { $x <= $::west_edge } {
    return west_slices
  } elseif { $x >= $::east_edge } {
    return east_slices
  }
  return control
}

set corner $::env(CLOCK_CORNER)
puts "CLOCK $corner wires: $wires"
puts "CLOCK $corner tree: $tree_cells buffers and inverters (of which $sram_buffers for SRAMs), $gates clock gates"
dict for {port names} $registers {
  set values [arrivals $names]
  set sorted [lsort -real $values]
  puts "CLOCK $corner $port registers [llength $names]: insertion [spread $values], spread [format %.1f [expr { [lindex $sorted end] - [lindex $sorted 0] }]]"
  if { [dict exists $port_registers $port] } {
    set port_names [lsort -unique [dict get $port_registers $port]]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set worst 0.0
    foreach value [arrivals $port_names] {
      set worst [expr { max($worst, abs($value - $mean)) }]
    }
    puts "CLOCK $corner $port port registers [llength $port_names]: farthest [format %.1f $worst] from the mean of all"
  }
  set by_region [dict create]
  foreach name $names value $values {
    dict lappend by_region [region_of $name] $value
  }
  foreach region {register_column west_slices control east_slices} {
    if { [dict exists $by_region $region] } {
      set region_values [dict get $by_region $region]
      set sorted [lsort -real $region_values]
      puts "CLOCK $corner $port $region [llength $region_values]: insertion [spread $region_values], spread [format %.1f [expr { [lindex $sorted end] - [lindex $sorted 0] }]]"
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction==input"] {
  if { [get_property $pin is_clock] } {
    lappend sram_arrivals [get_property $pin arrival_max_rise]
  }
}
if { [info exists sram_arrivals] } {
  puts "CLOCK $corner SRAM clocks [llength $sram_arrivals]: [spread $sram_arrivals]"
}
report_clock_skew
report_clock_skew -hold

# clock power at the constraints' default activity
utl::redirectStringBegin
report_power
set power [utl::redirectStringEnd]
puts $power
foreach line [split $power \n] {
  if { [regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total] } {
    puts "CLOCK $corner power: [format %.2f [expr { $total * 1000 }]] mW in the clock network"
  }
}
