source $::env(DESIGN_DIR)/line_buffer.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set macros [line_buffer_macros $block]

proc microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDefUnits] }]]
}

# bits of a bus in index order, or one bit
proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] || [string match "${pattern}\\\[*\\\]" $name] } {
      lappend names $name
    }
  }
  if { $names eq "" } {
    utl::error FLW 930 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# each slice's write bus north of its channel, its D2H bus south of it
foreach slice {0 1 2 3 4} {
  set left [[[dict get $macros $slice 0] getBBox] xMax]
  set right [[[dict get $macros $slice 1] getBBox] xMin]
  if { $slice < 4 } {
    set low [expr { 128 * $slice }]
    set high [expr { $low + 127 }]
    set write_pins {}
    set read_pins {}
    for { set bit $low } { $bit <= $high } { incr bit } {
      lappend write_pins "wr_data\[$bit\]"
      lappend read_pins "d2h_data\[$bit\]"
    }
  } else {
    set write_pins [port_bits wr_byte_en]
    set read_pins [port_bits d2h_byte_en]
  }
  set span "[microns $left]-[microns $right]"
  set_io_pin_constraint -pin_names $write_pins -region top:$span
  set_io_pin_constraint -pin_names $read_pins -region bottom:$span
}

# control over the control region
set control_left [[[dict get $macros 1 1] getBBox] xMax]
set control_right [[[dict get $macros 2 0] getBBox] xMin]
set centre [expr { ($control_left + $control_right) / 2 }]
set margin [expr { 5 * $dbu }]
set span "[microns [expr { $control_left + $margin }]]-[microns [expr { $control_right - $margin }]]"

set_io_pin_constraint -pin_names {clk rst_n} \
  -region top:[microns [expr { $centre - 2 * $dbu }]]-[microns [expr { $centre + 2 * $dbu }]]

set north {}
foreach pattern {wr_valid wr_ready wr_index wr_gen wr_poison cmp_valid cmp_ready cmp_index cmp_status
                 snp_valid snp_ready snp_index snp_gen} {
  lappend north {*}[port_bits $pattern]
}
set_io_pin_constraint -pin_names $north -region top:$span

set south {}
foreach pattern {h2d_valid h2d_ready h2d_header d2h_valid d2h_ready d2h_uqid d2h_bogus d2h_poison} {
  lappend south {*}[port_bits $pattern]
}
set_io_pin_constraint -pin_names $south -region bottom:$span

# register port on the west edge
set_io_pin_constraint -pin_names [port_bits reg_*] -region left:*

# scan on the east edge, in the band above the macros
set band_bottom [[[dict get $macros 4 1] getBBox] yMax]
set scan_pins [concat [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]]
set_io_pin_constraint -pin_names $scan_pins \
  -region right:[microns [expr { $band_bottom + $dbu }]]-[microns [expr { [$die yMax] - $dbu }]]
