source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage $::env(TARGET_STAGE)
set misses {}
set unread {}

proc target { name value limit pass } {
  puts "TARGET $name $value $limit [expr { $pass ? {PASS} : {MISS} }]"
  if { !$pass } {
    lappend ::misses $name
  }
}

proc unread { message } {
  puts "UNREAD: $message"
  lappend ::unread $message
}

proc read_text { path } {
  if { ![file readable $path] } {
    unread "$path is missing"
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# cells by kind
set cell_area 0.0
set macro_area 0.0
set cells {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    incr taps
  } elseif { ![$master isFiller] && ![string match DECAP* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
if { [llength $cells] == 0 } {
  unread "$::env(ODB_FILE) holds no standard cells"
}

# utilization
# The specification starts the floorplan at 48%. Placement and the tree add cells, and the flow's own
# floorplan check holds the placed design under 62% to leave room for routing.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
if { $stage eq "floorplan" } {
  target utilization_pct [format %.1f $utilization] 48+-2 [expr { abs($utilization - 48.0) <= 2.0 }]
} else {
  target utilization_pct [format %.1f $utilization] <=62 [expr { $utilization <= 62.0 }]
}

# outline
set die [$block getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
target die_aspect [format %.3f $aspect] 5.00+-1% [expr { abs($aspect - 5.0) <= 0.05 }]

# pin edges by interface
proc edge_of { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set pin [lindex [$bterm getBPins] 0]
  if { $pin eq "" } {
    return none
  }
  set box [$pin getBBox]
  if { [$box yMax] >= [$die yMax] } {
    return north
  } elseif { [$box yMin] <= [$die yMin] } {
    return south
  } elseif { [$box xMin] <= [$die xMin] } {
    return west
  } elseif { [$box xMax] >= [$die xMax] } {
    return east
  }
  return inside
}
set interfaces {
  write_requests north {wr_*}
  completions north {cmp_*}
  snoop_reports north {snp_*}
  clock_and_reset north {clk rst_n}
  h2d_responses south {h2d_*}
  d2h_data south {d2h_*}
  register_port west {reg_*}
  scan east {scan_*}
}
set claimed {}
foreach {interface edge patterns} $interfaces {
  set total 0
  set off 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        incr total
        dict set claimed [$bterm getName] 1
        if { [edge_of $bterm] ne $edge } {
          incr off
          if { $off <= 3 } {
            puts "  [$bterm getName] is on the [edge_of $bterm] edge"
          }
        }
        break
      }
    }
  }
  if { $total == 0 } {
    unread "no port of the $interface interface ($patterns)"
    continue
  }
  target pins_off_${edge}_$interface "$off/$total" 0 [expr { $off == 0 }]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $claimed [$bterm getName]] } {
    unread "port [$bterm getName] belongs to no interface"
  }
}

# threshold voltage mix
set slvt 0
foreach inst $cells {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
if { [llength $cells] > 0 } {
  set share [expr { 100.0 * $slvt / [llength $cells] }]
  target slvt_share_pct [format %.1f $share] <=35 [expr { $share <= 35.0 }]
}

# cell count and the design review's projection (R9)
# Layout names the cells that it adds by their purpose, so they are counted by name. The rest came from
# synthesis, less the buffers that layout removed and the gates that repair rebuilt.
set classes {
  spares {spare_*}
  hold {hold*}
  clock_tree {clkbuf* clkload* clkinv* cts*}
  ports {input* output*}
  repair {rebuffer* load_slew* max_cap* max_length* split* wire* fanout* buffer* place*}
  rebuilt {remap* clone*}
}
set counts [dict create synthesis 0]
foreach {class patterns} $classes {
  dict set counts $class 0
}
set flops 0
foreach inst $cells {
  set name [$inst getName]
  set class synthesis
  foreach {candidate patterns} $classes {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set class $candidate
        break
      }
    }
    if { $class ne "synthesis" } {
      break
    }
  }
  dict incr counts $class
  if { [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] && $class ne "spares" } {
    incr flops
  }
}
set synthesized ""
regexp -line {^cells\s+([0-9]+)} [read_text $::env(SYNTH_COUNT)] -> synthesized
if { $synthesized eq "" } {
  unread "no 'cells N' line in $::env(SYNTH_COUNT)"
} else {
  set placed [llength $cells]
  puts [format "Synthesized %d cells; layout kept %d of them (removed %d)." $synthesized \
    [dict get $counts synthesis] [expr { $synthesized - [dict get $counts synthesis] }]]
  puts [format "Layout added: repair buffers %d, rebuilt gates %d, port buffers %d, hold buffers %d, clock tree %d; taps %d (not counted)." \
    [dict get $counts repair] [dict get $counts rebuilt] [dict get $counts ports] [dict get $counts hold] \
    [dict get $counts clock_tree] $taps]
  set spares [dict get $counts spares]
  set spare_share [expr { 100.0 * $spares / max(1, $placed) }]
  puts [format "Layout placed %d cells: the function %d and the spare islands %d." $placed [expr { $placed - $spares }] $spares]
  target placed_cells $placed 50000 [expr { $placed <= 50000 }]
  target spare_share_pct [format %.2f $spare_share] 0.5..2 [expr { $spare_share >= 0.5 && $spare_share <= 2.0 }]

  # R9 before the tree: about 0.056 tree buffers a flop, and hold buffers for the SRAM inputs (3,400 to
  # 6,300) and scan shift (0.276 a flop), less those that placement already inserted.
  if { [dict get $counts clock_tree] == 0 } {
    set tree [expr { round(0.056 * $flops) }]
    set hold_low [expr { max(0, 3400 + round(0.276 * $flops) - [dict get $counts hold]) }]
    set hold_high [expr { max(0, 6300 + round(0.276 * $flops) - [dict get $counts hold]) }]
    puts [format "R9 projection with %d flops: clock tree %d, further hold buffers %d to %d." $flops $tree $hold_low $hold_high]
    set low [expr { $placed + $tree + $hold_low }]
    set high [expr { $placed + $tree + $hold_high }]
    target projected_placed_cells $low..$high 50000 [expr { $high <= 50000 }]
  }
}

# spare islands and the farthest register from them
set island_sums [dict create]
foreach inst $cells {
  if { [regexp {^spare_([a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> island] } {
    set box [$inst getBBox]
    dict lappend island_sums $island [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
set island_points {}
dict for {island points} $island_sums {
  set x 0
  set y 0
  foreach {px py} $points {
    incr x $px
    incr y $py
  }
  lappend island_points [expr { $x / ([llength $points] / 2) }] [expr { $y / ([llength $points] / 2) }]
}
if { [llength $island_points] == 0 } {
  unread "$::env(ODB_FILE) holds no spare islands"
} else {
  set farthest 0
  set farthest_register ""
  foreach inst $cells {
    set master [$inst getMaster]
    if { ![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set rx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set ry [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest ""
    foreach {ix iy} $island_points {
      set distance [expr { abs($rx - $ix) + abs($ry - $iy) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $farthest } {
      set farthest $nearest
      set farthest_register [$inst getName]
    }
  }
  puts [format "FIGURE spare_islands %d" [dict size $island_sums]]
  puts [format "FIGURE spare_farthest_register_um %.1f (%s, Manhattan to the island's centre)" \
    [expr { double($farthest) / $dbu }] $farthest_register]
}

# clock skew and insertion delay at the port registers
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
if { $::env(CLOCKS_PROPAGATED) } {
  set_propagated_clock [all_clocks]
  if { [info exists ::env(SPEF_FILE)] && [file readable $::env(SPEF_FILE)] } {
    read_spef $::env(SPEF_FILE)
    puts "Clock arrivals from the routed design with $::env(SPEF_FILE)."
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "Clock arrivals from placement estimates: no extracted parasitics given."
  }
} else {
  puts "Clocks are ideal at this stage, so skew and insertion delay read 0 and are printed as ideal."
}
# Clocks, asynchronous resets and scan ports have no port budget in functional mode.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in {clk reg_clk rst_n reg_rst_n scan_en} || [string match scan_* $name] } {
    continue
  }
  if { [get_property $port direction] eq "input" } {
    lappend inputs $port
  } elseif { [get_property $port direction] eq "output" } {
    lappend outputs $port
  }
}
set register_clocks [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if { [get_property $pin is_port] } {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $clock_pin is_register_clock] } {
      dict set register_clocks [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if { ![get_property $pin is_port] && [get_property $pin is_register_clock] } {
    dict set register_clocks [get_full_name $pin] $pin
  }
}
set arrivals [dict create]
dict for {name pin} $register_clocks {
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_property $clock name] [get_property $pin arrival_max_rise]
  }
}
foreach clock {core_clk reg_clk} {
  if { ![dict exists $arrivals $clock] } {
    unread "no port register on $clock"
    continue
  }
  set values [dict get $arrivals $clock]
  set period [get_property [get_clocks $clock] period]
  set limit [expr { 0.05 * $period }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "%s: %d port registers, clock arrival %.1f to %.1f ps, mean %.1f ps." $clock [llength $values] $low $high $mean]
  if { $::env(CLOCKS_PROPAGATED) } {
    target port_skew_${clock}_ps [format %.1f [expr { $high - $low }]] [format %.0f $limit] [expr { $high - $low <= $limit }]
    puts [format "FIGURE port_insertion_%s_ps %.1f (mean %.1f)" $clock $high $mean]
  } else {
    target port_skew_${clock}_ps ideal [format %.0f $limit] 1
    puts "FIGURE port_insertion_${clock}_ps ideal"
  }
}

# static drop at 1.25 times the load
# Drop is linear in the load current, so the drop at the estimate's own load is scaled.
set scale 1.25
set power_mw ""
regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} [read_text $::env(IR_LOG)] -> power_w
if { [info exists power_w] } {
  set power_mw [expr { 1000.0 * $power_w }]
} else {
  unread "no total power in $::env(IR_LOG)"
}
set supply ""
foreach line [split [read_text $::env(IR_DIR)/VDD.vsrc] \n] {
  if { [regexp {^\s*[0-9.]+,\s*[0-9.]+,\s*[0-9.]+,\s*([0-9.]+)} $line -> supply] } {
    break
  }
}
if { $supply eq "" || $supply <= 0 } {
  unread "no supply voltage in $::env(IR_DIR)/VDD.vsrc"
}
foreach net {VDD VSS} {
  set worst ""
  set rows 0
  foreach line [lrange [split [read_text $::env(IR_DIR)/$net.voltage.csv] \n] 1 end] {
    set fields [split $line ,]
    if { [llength $fields] < 6 } {
      continue
    }
    set volts [lindex $fields 5]
    if { ![string is double -strict $volts] } {
      continue
    }
    incr rows
    set drop [expr { $net eq "VDD" ? $supply - $volts : $volts }]
    if { $worst eq "" || $drop > $worst } {
      set worst $drop
    }
  }
  if { $rows == 0 || $supply eq "" || $supply <= 0 } {
    unread "no node voltages in $::env(IR_DIR)/$net.voltage.csv"
    continue
  }
  set percent [expr { 100.0 * $scale * $worst / $supply }]
  if { $power_mw ne "" } {
    puts [format "IR %s: worst drop %.2f mV at the estimated load of %.1f mW, %.2f mV at %.2f times (%.1f mW), supply %.2f V, %d nodes." \
      $net [expr { 1000 * $worst }] $power_mw [expr { 1000 * $scale * $worst }] $scale [expr { $scale * $power_mw }] $supply $rows]
  }
  target ir_drop_${net}_pct_at_1.25x [format %.2f $percent] 3.0 [expr { $percent <= 3.0 }]
}

if { $misses ne "" } {
  puts "Missed: [join $misses {, }]"
} else {
  puts "Every target met."
}
if { $unread ne "" } {
  utl::error FLW 995 "[llength $unread] inputs of the target checks could not be read."
}
