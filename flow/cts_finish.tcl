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
set leaf_tolerance 15

# Each SRAM gets a leaf buffer of its own, a copy of the nearest leaf, on
# that leaf's parent net, so that it is clocked with those registers and its
# 25 fF clock pin loads no register leaf.
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name port
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center [$iterm getBBox]] x y
  set nearest ""
  foreach candidate $leaves {
    lassign $candidate leaf arrival leaf_port
    if { $leaf_port ne $port || abs($arrival - $median) > $leaf_tolerance } {
      continue
    }
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 931 "No ungated leaf of the clock tree for $inst_name."
  }
  set master [$nearest getMaster]
  set name [string map {\\ {} [ _ ] _ . _} $inst_name]_clock
  # instance and net take different names, since a name used for both confuses readers of the SPEF
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set macro_box [[$iterm getInst] getBBox]
  set site_x [expr { $x < [$macro_box xMax] ? $x - [$master getWidth] : $x }]
  $buffer setLocation $site_x [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[lindex [signal_inputs $nearest] 0] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}
utl::info FLW 932 "[llength $::sram_clock_pins] SRAM clock pins hang on leaves of the register tree ([llength $leaves] ungated leaves, median arrival [format %.0f $median])."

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
