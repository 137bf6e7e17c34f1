set count 500
if { [info exists ::env(PATHS_COUNT)] } {
  set count $::env(PATHS_COUNT)
}
if { ![string is integer -strict $count] || $count < 1 } {
  utl::error FLW 996 "PATHS_COUNT must be a positive integer, not '$count'."
}

# one corner a session, so that every arrival is that corner's
foreach file $::env(PATHS_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  read_spef $::env(SPEF_FILE)
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires placement_estimate
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# centre of an instance or a port, in um
proc location { name } {
  set inst [$::block findInst $name]
  if { $inst ne "NULL" } {
    set box [$inst getBBox]
  } else {
    set bterm [$::block findBTerm $name]
    if { $bterm eq "NULL" } {
      return ""
    }
    set box [$bterm getBBox]
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
  return [list $x $y]
}

proc distance { from to } {
  if { $from eq "" || $to eq "" } {
    return 0.0
  }
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# instance of a pin, or the port's own name
proc owner { pin } {
  if { [get_property $pin is_port] } {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $pin instance]]
}

proc master { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

# late arrival of the clock at an instance's clock pin, or - for a port
proc clock_arrival { pin edge } {
  if { $pin eq "" || $pin eq "NULL" || [get_property $pin is_port] } {
    return -
  }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if { [get_property $clock_pin direction] eq "input" && [get_property $clock_pin is_clock] } {
      return [format %.1f [get_property $clock_pin arrival_${edge}_rise]]
    }
  }
  return -
}

# worst path to each endpoint of core_clk's own group, worst first
# The crossings and the reset inputs are bounded by set_max_delay, so they fall in another group.
set ends {}
foreach end [find_timing_paths -path_delay max -path_group core_clk -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  lappend ends [list [get_property $end slack] $end]
}
if { [llength $ends] == 0 } {
  utl::error FLW 997 "No setup path ends on core_clk."
}

set out [open $::env(PATHS_FILE) w]
puts $out "# corner slow, wires $wires, mode func, clock core_clk, endpoints [llength $ends]"
set rank 0
foreach item $ends {
  set end [lindex $item 1]
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]

  # cells in order, and the delay of the wires and of the cells behind the launch
  set cells [list [owner $start_pin]]
  set wire 0.0
  set logic 0.0
  set hops 0.0
  set previous_arrival [get_property [lindex $points 0] arrival]
  set previous_place [location [owner $start_pin]]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr { $arrival - $previous_arrival }]
    set previous_arrival $arrival
    if { [get_property $pin is_port] || [get_property $pin direction] eq "input" } {
      set wire [expr { $wire + $step }]
    } else {
      set logic [expr { $logic + $step }]
    }
    set name [owner $pin]
    if { $name ne [lindex $cells end] } {
      lappend cells $name
      set place [location $name]
      set hops [expr { $hops + [distance $previous_place $place] }]
      set previous_place $place
    }
  }

  set launch [clock_arrival $start_pin max]
  set capture [clock_arrival [get_property $end endpoint_clock_pin] min]
  set skew -
  if { $launch ne "-" && $capture ne "-" } {
    set skew [format %.1f [expr { $capture - $launch }]]
  }
  set start_arrival [get_property [lindex $points 0] arrival]
  set levels [expr { [llength $cells] - 2 }]

  # threshold voltage of the cells between start and end
  set vt [dict create SL 0 L 0 R 0]
  foreach name [lrange $cells 1 end-1] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] } {
      dict incr vt $flavour
    }
  }
  set span [distance [location [lindex $cells 0]] [location [lindex $cells end]]]

  incr rank
  puts $out [format "PATH rank=%d slack=%.1f arrival=%.1f required=%.1f start_arrival=%.1f launch=%s capture=%s skew=%s levels=%d vt=%d/%d/%d logic=%.1f wire=%.1f span=%.1f hops=%.1f start_cell=%s end_cell=%s start=%s end=%s cells=%s" \
    $rank [get_property $end slack] [get_property $end arrival] [get_property $end required] $start_arrival \
    $launch $capture $skew $levels [dict get $vt SL] [dict get $vt L] [dict get $vt R] $logic $wire $span $hops [master $start_pin] [master $end_pin] \
    [get_full_name $start_pin] [get_full_name $end_pin] [join $cells ,]]
}
close $out
puts "PATHS [llength $ends] endpoints of core_clk written to $::env(PATHS_FILE), worst [format %.1f [lindex $ends 0 0]] ps"

# chosen paths in full, with their clock paths, or else the worst
if { [info exists ::env(PATHS_DETAIL)] && $::env(PATHS_DETAIL) ne "" } {
  foreach endpoint $::env(PATHS_DETAIL) {
    if { [string is integer -strict $endpoint] } {
      if { $endpoint < 1 || $endpoint > [llength $ends] } {
        utl::error FLW 998 "No path of rank $endpoint among the [llength $ends] written."
      }
      set endpoint [get_property [lindex $ends [expr { $endpoint - 1 }] 1] endpoint]
    } elseif { [string match */* $endpoint] } {
      set endpoint [get_pins $endpoint]
    } else {
      set endpoint [get_ports $endpoint]
    }
    report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
} else {
  report_checks -path_delay max -path_group core_clk -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
