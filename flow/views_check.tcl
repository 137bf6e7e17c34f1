set design $::env(DESIGN_NAME)
set check $::env(VIEW_CHECK)
set view_dir $::env(VIEW_DIR)
set ::failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc to_microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]]
}

# ports timed in each corner, with their clocks
set sample_ports {
  wr_valid  core_clk
  h2d_valid core_clk
  reg_req   reg_clk
  cmp_valid core_clk
  d2h_valid core_clk
  reg_ack   reg_clk
}

if { $check in {SS TT FF} } {
  read_lef $::env(TECH_LEF)
  read_lef $view_dir/$design.lef
  read_liberty $view_dir/${design}_$check.lib
  set master [[ord::get_db] findMaster $design]

  # a top that holds the block alone, with each bus whole as a netlist would connect it
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$mterm getName]
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> name bit] } {
      dict lappend widths $name $bit
    } else {
      dict set widths $name {}
    }
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $widths {
    if { $bits eq "" } {
      lappend declarations "  [dict get $directions $name] $name;"
    } else {
      set high [tcl::mathfunc::max {*}$bits]
      if { [llength $bits] != $high + 1 } {
        fail "bus $name has [llength $bits] bits up to index $high"
      }
      lappend declarations "  [dict get $directions $name] \[$high:0\] $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set wrapper $view_dir/check/wrapper_$check.v
  set stream [open $wrapper w]
  puts $stream "module views_top ([join [dict keys $widths] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $design u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design views_top

  # Clocks are propagated, as at a routed top, since with ideal clocks the timer takes the block's own
  # insertion delay off every clock-to-output. Inputs have no slew, and outputs the constraints' load.
  create_clock -name core_clk -period 1000 [get_ports clk]
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set_load 5 [all_outputs]
  foreach {port clock} $sample_ports {
    if { [dict get $directions $port] eq "input" } {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }

  # Clock-to-output is the arrival at the output, setup and hold the check's margin at the block's pin.
  set figures {}
  foreach {port clock} $sample_ports {
    if { [dict get $directions $port] eq "input" } {
      set measures {setup max margin hold min margin}
      set side -from
    } else {
      set measures {clock_to_output max data_arrival_time clock_to_output_early min data_arrival_time}
      set side -to
    }
    foreach {kind delay method} $measures {
      set path_end [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
      if { $path_end eq "" || [$path_end is_unconstrained] } {
        fail "$check: no $kind path at $port"
        continue
      }
      set value [format %.1f [sta::time_sta_ui [$path_end $method]]]
      puts "FIGURE $check $kind $port $value"
      lappend figures "$kind $port $value"
    }
  }
  set stream [open $::env(VIEW_FIGURES) w]
  puts $stream [join $figures \n]
  close $stream
} elseif { $check eq "timing" } {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
  }
  read_verilog $view_dir/$design.v
  link_design $design
  set spef $view_dir/${design}_$corner.spef
  read_spef $spef
  read_sdc $view_dir/${design}_$mode.sdc
  set_propagated_clock [all_clocks]
  set cells [llength [get_cells *]]
  puts "CHECK netlist $design.v: $cells instances, [llength [get_ports *]] ports, linked at $corner"

  # the corner's parasitics against the flow's own extraction
  set totals {}
  foreach file [list $spef $::env(SPEF_FILE)] {
    set stream [open $file]
    set nets [regexp -all -line -inline {^\*D_NET \S+ (\S+)} [read $stream]]
    close $stream
    set capacitance 0.0
    foreach {line value} $nets {
      set capacitance [expr { $capacitance + $value }]
    }
    lappend totals [expr { [llength $nets] / 2 }] $capacitance
  }
  lassign $totals nets capacitance flow_nets flow_capacitance
  if { $nets == 0 || $nets != $flow_nets || abs($capacitance - $flow_capacitance) > 0.001 * $flow_capacitance } {
    fail "$corner parasitics: $nets nets of [format %.3f $capacitance] pF, the flow's [file tail $::env(SPEF_FILE)] $flow_nets of [format %.3f $flow_capacitance] pF"
  }
  puts "CHECK parasitics $corner: $nets nets, [format %.3f $capacitance] pF, the flow's extraction $flow_nets nets, [format %.3f $flow_capacitance] pF"

  # worst slack of the block from the views alone
  set figures {}
  foreach {kind delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if { $path_end eq "" } {
      fail "$corner $mode: no $kind path"
      continue
    }
    set value [format %.1f [sta::time_sta_ui [$path_end slack]]]
    puts "FIGURE timing $corner $mode $kind $value"
    lappend figures "$kind $value"
  }
  lappend figures "capacitance_pf [format %.3f $capacitance]"
  set stream [open $::env(VIEW_FIGURES) w]
  puts $stream [join $figures \n]
  close $stream
} else {
  foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(ODB_FILE)
  read_lef $view_dir/$design.lef
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set master [[ord::get_db] findMaster $design]
  set die [$block getDieArea]

  # outline
  set width [$master getWidth]
  set height [$master getHeight]
  if { [$die xMin] != 0 || [$die yMin] != 0 || $width != [$die dx] || $height != [$die dy] } {
    fail "abstract is [to_microns $width] x [to_microns $height] um, die [to_microns [$die dx]] x [to_microns [$die dy]] um at ([to_microns [$die xMin]], [to_microns [$die yMin]])"
  }
  puts "CHECK abstract size [to_microns $width] x [to_microns $height] um, die [to_microns [$die dx]] x [to_microns [$die dy]] um"

  # pins against ports, shape by shape
  set edges [dict create W 0 E 0 S 0 N 0]
  set ports [dict create]
  set supply_straps [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
    if { !$supply } {
      dict set ports $name [string tolower [$bterm getIoType]]
    }
    if { $mterm eq "NULL" } {
      fail "port $name has no pin in the abstract"
      continue
    }
    if { [$mterm getIoType] ne [$bterm getIoType] } {
      fail "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the layout"
    }
    set port_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    # a supply pin also holds every M8 and M9 strap of its net
    if { $supply } {
      foreach swire [[$bterm getNet] getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} } {
            lappend port_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict incr supply_straps "[$bterm getName] [[$box getTechLayer] getName]"
          }
        }
      }
    }
    set pin_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort -unique $port_shapes] ne [lsort -unique $pin_shapes] } {
      fail "pin $name has [llength $pin_shapes] shapes in the abstract that differ from its [llength $port_shapes] in the layout"
    }
    if { $supply } {
      continue
    }
    set sides {}
    foreach shape $pin_shapes {
      lassign $shape layer x0 y0 x1 y1
      if { $x0 == 0 } { lappend sides W }
      if { $x1 == $width } { lappend sides E }
      if { $y0 == 0 } { lappend sides S }
      if { $y1 == $height } { lappend sides N }
    }
    set sides [lsort -unique $sides]
    if { [llength $sides] != 1 } {
      fail "pin $name touches the edges {$sides}"
      continue
    }
    dict incr edges $sides
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]] } {
      fail "pin [$mterm getName] of the abstract is no port of the layout"
    }
  }
  puts "CHECK abstract pins [llength [$master getMTerms]], layout ports [llength [$block getBTerms]], signal pins by edge: $edges"

  puts "CHECK supply pins hold the straps [join [lmap {key count} $supply_straps { format "%s %d" $key $count }] {, }]"

  # M1 to M7 are blocked over the die, and neither supply layer has an obstruction.
  set supply_levels {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend supply_levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
  }
  set supply_levels [lsort -integer -unique $supply_levels]
  set supply_names [lmap level $supply_levels { [$tech findRoutingLayer $level] getName }]
  if { $supply_names ne {M8 M9} } {
    fail "the supply pins lie on {$supply_names}, not on M8 and M9"
  }
  set lowest [lindex $supply_levels 0]
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    if { [$layer getRoutingLevel] >= $lowest } {
      fail "[$layer getName] has an obstruction, so wires other than the supply straps lie on it"
    }
    if { [$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height } {
      lappend blocked [$layer getName]
    }
  }
  for { set level 1 } { $level < $lowest } { incr level } {
    set name [[$tech findRoutingLayer $level] getName]
    if { $name ni $blocked } {
      fail "$name is not blocked over the die"
    }
  }
  puts "CHECK abstract blocks [join $blocked { }] over the die, and [join $supply_names { and }] hold the supply pins unblocked"

  # each model's ports against the layout's
  set corners $::env(VIEW_CORNERS)
  foreach corner $corners {
    read_liberty $view_dir/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    if { $cell eq "" } {
      fail "$corner: no cell $design in the model"
      continue
    }
    set found [dict create]
    set iterator [$cell liberty_port_iterator]
    while { [$iterator has_next] } {
      set port [$iterator next]
      if { ![$port is_pwr_gnd] } {
        dict set found [get_name $port] [get_property $port direction]
      }
    }
    $iterator finish
    set missing 0
    dict for {name direction} $ports {
      if { ![dict exists $found $name] || [dict get $found $name] ne $direction } {
        incr missing
        if { $missing <= 5 } {
          fail "$corner: port $name ($direction) is missing or turned in the model"
        }
      }
    }
    set extra 0
    foreach name [dict keys $found] {
      if { ![dict exists $ports $name] } {
        incr extra
      }
    }
    if { $extra > 0 } {
      fail "$corner: $extra pins of the model are no ports of the layout"
    }
    puts "CHECK model $corner: [dict size $found] pins, $missing ports missing, $extra extra"
  }

  # constraints of each mode, read back at the fast corner
  foreach mode $::env(VIEW_MODES) {
    set file $view_dir/${design}_$mode.sdc
    if { [catch { read_sdc $file } message] } {
      fail "the $mode constraints do not read back: $message"
    }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if { $clocks ne {core_clk reg_clk} } {
      fail "the $mode constraints read back with the clocks {$clocks}"
    }
    set stream [open $file]
    set constraints [read $stream]
    close $stream
    set scan_level [dict get {func 0 shift 1} $mode]
    set core_period [dict get {func 1000 shift 10000} $mode]
    foreach {pattern meaning} [list \
      "set_case_analysis $scan_level \\\[get_ports {scan_en}\\\]" "scan_en held at $scan_level" \
      {set_driving_cell} "driving cells" \
      "create_clock -name core_clk -period $core_period.0*\\s" "core_clk at $core_period ps" \
      {create_clock -name reg_clk} "reg_clk" \
      {set_max_delay} "the bounds of the crossings and resets" \
    ] {
      if { ![regexp -- $pattern $constraints] } {
        fail "the $mode constraints lack $meaning"
      }
    }
    if { [regexp {set_driving_cell -library} $constraints] } {
      fail "a driving cell of the $mode constraints is tied to one corner's library"
    }
    puts "CHECK constraints $mode: [regexp -all {create_clock} $constraints] clocks, [regexp -all -line {^set_case_analysis} $constraints] held pins, [regexp -all {set_input_delay} $constraints] input and [regexp -all {set_output_delay} $constraints] output delays, [regexp -all -line {^set_max_delay} $constraints] bounds"
  }

  # Clock-to-output must be longest at SS and shortest at FF. Setup and hold are told, not judged,
  # because the block's clock insertion, which they subtract, shrinks at the fast corner too.
  set table [dict create]
  foreach corner $corners {
    set stream [open $view_dir/check/$corner.figures]
    foreach line [split [string trim [read $stream]] \n] {
      lassign $line kind port value
      dict set table "$kind $port" $corner $value
    }
    close $stream
  }
  puts [format "FIGURE %-22s %-10s%s  SS>TT>FF" kind port [join [lmap corner $corners { format %8s $corner }] {}]]
  dict for {key values} $table {
    lassign $key kind port
    set ordered [lmap corner {SS TT FF} { if { [dict exists $values $corner] } { dict get $values $corner } else { continue } }]
    set slow_first [expr { [lsort -real -decreasing $ordered] eq $ordered && [llength [lsort -unique $ordered]] == [llength $ordered] }]
    puts [format "FIGURE %-22s %-10s%s  %s" $kind $port [join [lmap corner $corners { format %8s [dict get $values $corner] }] {}] \
      [expr { $slow_first ? "yes" : "no" }]]
    if { [string match clock_to_output* $kind] && !$slow_first } {
      fail "$kind at $port is not longest at SS and shortest at FF: $values"
    }
  }

  # worst slack from the netlist, parasitics and constraints of each corner and mode
  puts [format "FIGURE %-14s %-6s %10s %10s %14s" views mode setup hold capacitance]
  foreach pair $::env(VIEW_TIMING) {
    lassign [split $pair _] corner mode
    set stream [open $view_dir/check/timing_$pair.figures]
    set values [dict create {*}[read $stream]]
    close $stream
    puts [format "FIGURE %-14s %-6s %10s %10s %11s pF" "netlist $corner" $mode [dict get $values setup] [dict get $values hold] \
      [dict get $values capacitance_pf]]
  }
}

if { $::failures > 0 } {
  utl::error FLW 963 "$::failures checks of the views failed."
}
utl::info FLW 964 "The $check checks of the views pass."
