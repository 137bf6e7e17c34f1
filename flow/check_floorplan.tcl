source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/line_buffer.tcl
source $::env(DESIGN_DIR)/netlist_trace.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail { message } {
  upvar failures failures
  lappend failures $message
  puts "FAIL: $message"
}
# whether an input port lies within four gates of the pin's net
proc reaches_input { iterm } {
  set pins [list $iterm]
  for { set depth 0 } { $depth < 4 && $pins ne "" } { incr depth } {
    set further {}
    foreach pin $pins {
      set net [$pin getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return 1
        }
      }
      set driver [driver_of $net]
      if { $driver ne "" && ![[[$driver getInst] getMaster] isSequential] } {
        lappend further {*}[signal_inputs [$driver getInst]]
      }
    }
    set pins $further
  }
  return 0
}

proc um { value } {
  return [format %.2f [expr { double($value) / [[ord::get_db_block] getDefUnits] }]]
}

# stage: the floorplan has its cells unplaced
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match TAPCELL* [$master getName]] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}
set placed [expr { $unplaced == 0 }]
puts "Checking [expr { $placed ? {the placed design} : {the floorplan} }] in $::env(DEF_FILE)."

# outline and utilization
set aspect [expr { double([$die dx]) / [$die dy] }]
if { abs($aspect - 5.0) > 0.05 } {
  fail "The die is [um [$die dx]] x [um [$die dy]] um, an aspect of [format %.3f $aspect], not 5:1."
}
set utilization [expr { ($cell_area + $macro_area) / ([$core dx] * double([$core dy])) }]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2)." [expr { 100 * $utilization }] \
  [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }]]
if { !$placed && abs($utilization - 0.48) > 0.02 } {
  fail [format "Utilization at the floorplan is %.1f%%, not 48%%." [expr { 100 * $utilization }]]
}
if { $placed && $utilization > 0.62 } {
  fail [format "Utilization after placement is %.1f%%, over 62%%." [expr { 100 * $utilization }]]
}

# macros: upright, flush south, each slice's banks facing its channel
set macros [line_buffer_macros $block]
foreach slice [lsort [dict keys $macros]] {
  set bank0 [dict get $macros $slice 0]
  set bank1 [dict get $macros $slice 1]
  foreach bank {0 1} orient {MY R0} {
    set inst [dict get $macros $slice $bank]
    set box [$inst getBBox]
    if { [$inst getOrient] ne $orient } {
      fail "Macro [$inst getName] is [$inst getOrient], not $orient."
    }
    if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
      fail "Macro [$inst getName] is not fixed."
    }
    # place_macro may lift a macro by part of a track to set its pins on the tracks
    if { [$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] > $dbu / 10 } {
      fail "Macro [$inst getName] stands at y [um [$box yMin]], not on the south core edge."
    }
    if { [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      fail "Macro [$inst getName] lies outside the die."
    }
  }
  set channel [expr { [[$bank1 getBBox] xMin] - [[$bank0 getBBox] xMax] }]
  if { $channel < 18 * $dbu || $channel > 22 * $dbu } {
    fail "The channel of slice $slice is [um $channel] um wide, not about 20 um."
  }
}
set control_west [[[dict get $macros 1 1] getBBox] xMax]
set control_east [[[dict get $macros 2 0] getBBox] xMin]
if { $control_east <= $control_west } {
  fail "Slices 0 and 1 do not lie west of slices 2, 3 and the byte enables."
}

# the band above the macro row is blocked for placement
set macro_top 0
foreach slice [dict keys $macros] {
  foreach bank {0 1} {
    set macro_top [expr { max($macro_top, [[[dict get $macros $slice $bank] getBBox] yMax]) }]
  }
}
foreach {left right} [list [[[dict get $macros 0 0] getBBox] xMin] $control_west \
                          $control_east [[[dict get $macros 4 1] getBBox] xMax]] {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right
         && [$box yMin] <= $macro_top && [$box yMax] >= [$core yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "No placement blockage covers the band above the macros from x [um $left] to [um $right] um."
  }
}

# routing layers: signals up to M7, M8 and M9 for the grid alone
if { $::env(MAX_ROUTING_LAYER) ne "M7" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7."
}
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set grid_layers {}
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if { !$supply && [$net getWire] ne "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
      if { [[$decoder getLayer] getRoutingLevel] > $top_signal } {
        fail "Signal net [$net getName] is routed on [[$decoder getLayer] getName]."
        break
      }
    }
  }
  if { !$supply && [llength [$net getSWires]] > 0 } {
    fail "Signal net [$net getName] has special wires."
  }
}
foreach layer {M8 M9} {
  if { ![dict exists $grid_layers $layer] } {
    fail "The grid has no straps on $layer."
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_signal } {
        fail "Port [$bterm getName] has a pin on [[$box getTechLayer] getName]."
      }
    }
  }
}

if { $placed } {
  # pins on their planned edges
  proc edge_of { bterm } {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pin [lindex [$bterm getBPins] 0]
    if { $pin eq "" } {
      return [list none 0]
    }
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$box yMax] >= [$die yMax] } {
      return [list north $x]
    } elseif { [$box yMin] <= [$die yMin] } {
      return [list south $x]
    } elseif { [$box xMin] <= [$die xMin] } {
      return [list west $y]
    } elseif { [$box xMax] >= [$die xMax] } {
      return [list east $y]
    }
    return [list inside 0]
  }
  proc expect_pins { pattern edge low high } {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { ![string match $pattern [$bterm getName]] } {
        continue
      }
      incr count
      lassign [edge_of $bterm] side place
      if { $side ne $edge || $place < $low || $place > $high } {
        uplevel 1 [list fail "Port [$bterm getName] is on the $side edge at [um $place] um, not on the $edge edge from [um $low] to [um $high] um."]
      }
    }
    if { $count == 0 } {
      uplevel 1 [list fail "No port matches $pattern."]
    }
  }
  foreach slice {0 1 2 3 4} {
    set left [[[dict get $macros $slice 0] getBBox] xMax]
    set right [[[dict get $macros $slice 1] getBBox] xMin]
    if { $slice < 4 } {
      for { set bit [expr { 128 * $slice }] } { $bit < 128 * ($slice + 1) } { incr bit } {
        expect_pins "wr_data\\\[$bit\\\]" north $left $right
        expect_pins "d2h_data\\\[$bit\\\]" south $left $right
      }
    } else {
      expect_pins "wr_byte_en*" north $left $right
      expect_pins "d2h_byte_en*" south $left $right
    }
  }
  foreach pattern {wr_valid wr_ready wr_index* wr_gen wr_poison cmp_* snp_*} {
    expect_pins $pattern north $control_west $control_east
  }
  set centre [expr { ($control_west + $control_east) / 2 }]
  foreach pattern {clk rst_n} {
    expect_pins $pattern north [expr { $centre - 5 * $dbu }] [expr { $centre + 5 * $dbu }]
  }
  foreach pattern {h2d_* d2h_valid d2h_ready d2h_uqid* d2h_bogus d2h_poison} {
    expect_pins $pattern south $control_west $control_east
  }
  expect_pins reg_* west [$die yMin] [$die yMax]
  expect_pins scan_* east [$die yMin] [$die yMax]

  # scan chains: scan_in[k] through SI and QN to scan_out[k], one clock each
  proc next_stops { net } {
    set stops {}
    set nets [list $net]
    for { set depth 0 } { $depth < 32 && $nets ne "" } { incr depth } {
      set further {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if { [string match scan_out* [$bterm getName]] } {
            lappend stops [$bterm getName]
          }
        }
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [[$iterm getMTerm] getName] eq "SI" } {
            lappend stops $inst
          } elseif { ![[$inst getMaster] isSequential] && [llength [signal_inputs $inst]] == 1 } {
            foreach output [$inst getITerms] {
              if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
                lappend further [$output getNet]
              }
            }
          }
        }
      }
      set nets $further
    }
    return $stops
  }
  set scan_registers 0
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] ne "NULL" && ![is_spare $inst] } {
      incr scan_registers
    }
  }
  set chained 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set end ""
    while { $net ne "NULL" && $length <= $scan_registers } {
      set stops [next_stops $net]
      if { [llength $stops] != 1 } {
        fail "Chain $index forks or stops after $length registers: [llength $stops] next stops."
        break
      }
      set stop [lindex $stops 0]
      if { [string match scan_out* $stop] } {
        set end $stop
        break
      }
      dict set clocks [clock_port [$stop findITerm CLK]] 1
      incr length
      set last $stop
      set net [[$stop findITerm QN] getNet]
    }
    if { $length > 0 } {
      set clock [clock_port [$last findITerm CLK]]
      foreach source [data_sources [$last findITerm D]] {
        # a port seen here can be the chain's own scan_out on a hold loop; only inputs count
        if { $source eq "port" && ![reaches_input [$last findITerm D]] } {
          continue
        }
        if { $source eq "port" || ([$source findITerm CLK] ne "NULL"
                                   && [clock_port [$source findITerm CLK]] ne $clock) } {
          fail "Chain $index ends on [$last getName], which may be a synchronizer's first stage."
          break
        }
      }
    }
    if { $end ne "scan_out\[$index\]" } {
      fail "Chain $index ends at '$end', not at scan_out\[$index\]."
    }
    if { [dict size $clocks] != 1 } {
      fail "Chain $index mixes clocks: [dict keys $clocks]."
    }
    puts "Chain $index: $length registers on [dict keys $clocks]."
    incr chained $length
  }
  if { $chains != 16 } {
    fail "$chains chains, not 16."
  }
  if { $chained != $scan_registers } {
    fail "The chains hold $chained of $scan_registers scan registers."
  }
}

if { $failures ne "" } {
  utl::error FLW 990 "[llength $failures] floorplan and scan checks failed."
}
puts "All floorplan and scan checks passed."
