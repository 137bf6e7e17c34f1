source $::env(DESIGN_DIR)/netlist_trace.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Whether a clock net lies behind a clock gate, back to its port.
proc behind_gate { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return 1
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 1
}

# The legalizer keeps the tree's buffers out of the register block's region,
# so the leaves of its registers stood east of bank 0 of slice 0 and their
# wires crossed the macro with slow edges. A buffer whose every load is a
# register clock pin in a group, or a buffer that joined it, joins that group.
set joined [dict create]
foreach group [$block getGroups] {
  if { [$group getRegion] eq "NULL" } {
    continue
  }
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
           || [llength [signal_inputs $inst]] != 1 || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL" } {
        continue
      }
      set inside 1
      set loads 0
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        incr loads
        set load_inst [$load getInst]
        set register_clock [expr { [[$load_inst getMaster] isSequential] && [[$load getMTerm] getName] eq "CLK"
                                   && [$load_inst getGroup] eq $group }]
        if { !$register_clock && ![dict exists $joined $load_inst] } {
          set inside 0
        }
      }
      if { $inside && $loads > 0 } {
        $group addInst $inst
        dict set joined $inst 1
        set changed 1
      }
    }
  }
}
detailed_placement
utl::info FLW 936 "[dict size $joined] clock buffers joined the groups of their registers."

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated leaves of the register tree, with the mean arrival of their
# registers. A few small leaves are clocked early on purpose, and an SRAM must
# not inherit that, so only leaves near the median serve.
set leaves {}
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] || [llength [signal_inputs $inst]] != 1 } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [behind_gate [$output getNet]] } {
    continue
  }
  set times {}
  foreach load [[$output getNet] getITerms] {
    if { [[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "CLK" } {
      lappend times [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
    }
  }
  if { $times ne "" } {
    set arrival [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    lappend leaves [list $inst $arrival [clock_port [lindex [signal_inputs $inst] 0]]]
    lappend arrivals $arrival
  }
}
set median [lindex [lsort -real $arrivals] [expr { [llength $arrivals] / 2 }]]

# Each SRAM is clocked ahead of the registers that drive its inputs, so that
# every input meets the macro's 50 ps hold on its own wire, and far enough
# behind the registers that take its read data, which leave 218 ps after the
# clock, that their hold holds too. The aim of each SRAM is its earliest
# launching register less sram_lead, and no more than read_lag ahead of its
# latest read register, at SS.
set sram_lead 60
set read_lag 110

# registers within a few gates behind a pin
proc registers_after { iterm } {
  set found {}
  set pins [list $iterm]
  for { set depth 0 } { $depth < 4 && $pins ne "" } { incr depth } {
    set further {}
    foreach pin $pins {
      set net [$pin getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        if { [[$inst getMaster] isSequential] } {
          lappend found $inst
        } else {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend further $output
            }
          }
        }
      }
    }
    set pins $further
  }
  return [lsort -unique $found]
}

proc clock_arrival { inst } {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set sram_aims [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name port
  set launch {}
  set capture {}
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $pin_name } {
      foreach source [data_sources $iterm] {
        if { $source ne "port" && [[$source getMaster] isSequential] } {
          lappend launch [clock_arrival $source]
        }
      }
    } elseif { [$iterm isOutputSignal] } {
      foreach register [registers_after $iterm] {
        lappend capture [clock_arrival $register]
      }
    }
  }
  set aim $median
  if { $launch ne "" } {
    set aim [expr { [lindex [lsort -real $launch] 0] - $sram_lead }]
  }
  if { $capture ne "" } {
    set aim [expr { max($aim, [lindex [lsort -real $capture] end] - $read_lag) }]
  }
  dict set sram_aims $inst_name $aim
}
set taps {}
set leaf_delays {}
foreach candidate $leaves {
  lassign $candidate leaf arrival leaf_port
  set input [lindex [signal_inputs $leaf] 0]
  lappend leaf_delays [expr { $arrival - [get_property [get_pins [$leaf getName]/[[$input getMTerm] getName]] arrival_max_rise] }]
  set child $leaf
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set input [lindex [signal_inputs $child] 0]
    set net [$input getNet]
    set pin_arrival [get_property [get_pins [$child getName]/[[$input getMTerm] getName]] arrival_max_rise]
    lappend taps [list $net $pin_arrival $leaf_port {*}[center [$child getBBox]]]
    set driver [driver_of $net]
    if { $driver eq "" || [llength [signal_inputs [$driver getInst]]] != 1 } {
      break
    }
    set child [$driver getInst]
  }
}
set taps [lsort -unique $taps]
set leaf_delay [lindex [lsort -real $leaf_delays] [expr { [llength $leaf_delays] / 2 }]]
set leaf_master [[lindex [lindex $leaves 0] 0] getMaster]

# The tree net near a point whose arrival lies nearest the target, with its
# place. Nets near the SRAM come first, to keep the SRAM's own branch short.
proc nearest_tap { taps port target x y } {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  foreach radius {20 40 80 160 320} {
    foreach tap $taps {
      lassign $tap net arrival tap_port tap_x tap_y
      if { $tap_port ne $port || abs($tap_x - $x) + abs($tap_y - $y) > $radius * $dbu } {
        continue
      }
      set miss [expr { abs($arrival - $target) }]
      if { $best eq "" || $miss < $best_miss } {
        set best [list $net $tap_x $tap_y]
        set best_miss $miss
      }
    }
    if { $best ne "" && $best_miss <= 10 } {
      return $best
    }
  }
  return $best
}

# Each SRAM branch is two buffers: one beside the tap, which drives the wire
# across, and one at the SRAM's clock pin, so that no slow edge reaches either.
proc hang_sram { tap_buffer tap } {
  lassign $tap net x y
  set master [$tap_buffer getMaster]
  $tap_buffer setLocation [expr { $x - [$master getWidth] }] [expr { $y - [$master getHeight] / 2 }]
  $tap_buffer setPlacementStatus PLACED
  set input [$tap_buffer findITerm A]
  if { [$input getNet] ne "NULL" } {
    $input disconnect
  }
  $input connect $net
}

set tap_buffers [dict create]
set targets [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name port
  set tap_target [expr { [dict get $sram_aims $inst_name] - 2 * $leaf_delay }]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center [$iterm getBBox]] x y
  set tap [nearest_tap $taps $port $tap_target $x $y]
  if { $tap eq "" } {
    utl::error FLW 931 "No ungated tree net near [format %.0f $tap_target] ps for $inst_name."
  }
  set name [string map {\\ {} [ _ ] _ . _} $inst_name]_clock
  # instances and nets take different names, since a name used for both confuses readers of the SPEF
  set tap_buffer [odb::dbInst_create $block $leaf_master ${name}_tap]
  hang_sram $tap_buffer $tap
  set wire [odb::dbNet_create $block ${name}_branch]
  $wire setSigType CLOCK
  [$tap_buffer findITerm Y] connect $wire

  set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
  set macro_box [[$iterm getInst] getBBox]
  set site_x [expr { $x < [$macro_box xMax] ? $x - [$leaf_master getWidth] : $x }]
  $buffer setLocation $site_x [expr { $y - [$leaf_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $wire
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set tap_buffers $inst_name $tap_buffer
  dict set targets $inst_name $tap_target
}

# The branch's wire adds its own delay, so each SRAM whose clock misses the
# aim is moved to a tap earlier or later by the miss.
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set moved 0
  foreach pin $::sram_clock_pins {
    lassign $pin inst_name pin_name port
    set miss [expr { [get_property [get_pins $inst_name/$pin_name] arrival_max_rise] - [dict get $sram_aims $inst_name] }]
    if { abs($miss) <= 10 } {
      continue
    }
    set target [expr { [dict get $targets $inst_name] - $miss }]
    lassign [center [[[$block findInst $inst_name] findITerm $pin_name] getBBox]] x y
    set tap [nearest_tap $taps $port $target $x $y]
    set tap_buffer [dict get $tap_buffers $inst_name]
    if { $tap eq "" || [lindex $tap 0] eq [[$tap_buffer findITerm A] getNet] } {
      continue
    }
    hang_sram $tap_buffer $tap
    dict set targets $inst_name $target
    incr moved
  }
  if { $moved == 0 } {
    break
  }
}
estimate_parasitics -placement
set sram_arrivals {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name port
  lappend sram_arrivals [format %.0f [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]]
}
set aims {}
foreach pin $::sram_clock_pins {
  lappend aims [format %.0f [dict get $sram_aims [lindex $pin 0]]]
}
utl::info FLW 932 "[llength $::sram_clock_pins] SRAM clock pins hang on the register tree ([llength $leaves] ungated leaves, median register arrival [format %.0f $median], leaf delay [format %.0f $leaf_delay]); SRAM aims: $aims; arrivals: $sram_arrivals."

# Scan chains stitched at placement hop between leaves freely. They are
# stitched again by leaf now that the leaves exist.
source $::env(DESIGN_DIR)/scan_restitch.tcl

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan stitching hands some scan_out ports straight to the last register of
# their chain, after the port buffers were placed, so those ports get theirs here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" } {
    continue
  }
  set inst [$driver getInst]
  set inputs [llength [signal_inputs $inst]]
  if { $inputs == 0 || ($inputs == 1 && ![[$inst getMaster] isSequential]) } {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
    -buffer_name output_$name -net_name ${name}_out
}

# The platform bars the HB delay cells along with every other *xp* cell. Hold
# repair is freed to use them, and then needs about a quarter fewer cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# the new scan nets' slew and load
repair_design

# setup, then hold at both corners
repair_timing_helper
detailed_placement
set violations [check_placement -verbose]
if { $violations ne "" && $violations != 0 } {
  utl::error FLW 934 "check_placement found $violations faults after the clock tree."
}
estimate_parasitics -placement

# scan_en buffer tree
set scan_net [[$block findBTerm scan_en] getNet]
set stages 0
set widest 0
set frontier [list $scan_net]
while { $frontier ne "" } {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      incr loads
      set inst [$load getInst]
      if { [llength [signal_inputs $inst]] == 1 && ![[$inst getMaster] isSequential] } {
        incr stages
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  set frontier $next
}
if { $stages == 0 } {
  utl::error FLW 935 "scan_en drives its [llength [$scan_net getITerms]] pins without a buffer tree."
}
utl::info FLW 933 "scan_en passes $stages buffers; the widest net drives $widest pins."

# timing behind the tree for the log
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
