source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

# Cells by their names with odb's escapes removed. A register goes by its RTL
# name, to which synthesis appends a $ suffix.
set cells_by_name [dict create]
foreach inst [$block getInsts] {
  dict set cells_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc find_one_inst { name } {
  if { [dict exists $::cells_by_name $name] } {
    return [dict get $::cells_by_name $name]
  }
  set found [dict keys $::cells_by_name "[string map {[ \\[ ] \\] * \\* ? \\?} $name]\$*"]
  if { [llength $found] != 1 } {
    utl::error FLW 960 "[llength $found] cells are named $name, where exactly one is needed."
  }
  return [dict get $::cells_by_name [lindex $found 0]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_name { net } {
  return [expr { $net eq "NULL" ? "(none)" : [$net getName] }]
}

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Spares and the revision cells are dont_touch, which odb enforces on every
# connection, so the flag is lifted for each change and set again after it.
set changes {}
set touched_nets [dict create]
proc reconnect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set inst_dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if { $other ne "NULL" } {
      dict set ::touched_nets [$other getName] 1
      set net_dont_touch([$other getName]) [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    $iterm connect $net
  }
  foreach other [list $old $net] {
    if { $other ne "NULL" } {
      $other setDoNotTouch $net_dont_touch([$other getName])
    }
  }
  $inst setDoNotTouch $inst_dont_touch
  lappend ::changes [list [$inst getName] $pin [net_name $old] [net_name $net]]
}

# Liberty functions as Tcl expressions over the array v of pin values
array set function_cache {}
proc pin_function { master pin } {
  set key $master/$pin
  if { ![info exists ::function_cache($key)] } {
    set function ""
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if { $lib_pin ne "" } {
      set function [get_property $lib_pin function]
    }
    set ::function_cache($key) $function
  }
  return $::function_cache($key)
}

proc function_expr { inst function } {
  set inputs {}
  foreach iterm [input_iterms $inst] {
    lappend inputs [[$iterm getMTerm] getName]
  }
  set text ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+&|^()01]} $function] {
    switch -- $token {
      * - & { append text " && " }
      + - | { append text " || " }
      ^ { append text " ^ " }
      ! - ( - ) - 0 - 1 { append text $token }
      default {
        if { $token ni $inputs } {
          return ""
        }
        append text "\$v($token)"
      }
    }
  }
  return $text
}

# The router follows the netlist changes from here on.
global_route -start_incremental

# revision byte

# Each revision bit's buffer reads a kept tie cell. Where the ECO's revision
# differs, the partner tie of the other level takes over the net, and the old
# tie is left unconnected as the partner was.
# The revision comes as a Verilog literal (8'h02) or a plain number, and an
# empty one leaves the ties as they are.
set revision $::env(ECO_REVISION)
if { [regexp {^[0-9]*'[hH]([0-9A-Fa-f]+)$} $revision -> digits] } {
  set revision [expr { "0x$digits" }]
}
for {set bit 0} {$bit < 8 && $revision ne ""} {incr bit} {
  set tie [find_one_inst "u_regs.g_revision\[$bit\].u_bit._2_"]
  set buffer [find_one_inst "u_regs.g_revision\[$bit\].u_bit._3_"]
  set level [expr { [string match TIEHI* [[$tie getMaster] getName]] ? 1 : 0 }]
  set wanted [expr { ($revision >> $bit) & 1 }]
  if { $level == $wanted } {
    continue
  }
  set partner [$block findInst spare_revision_$bit]
  set partner_level [expr { [string match TIEHI* [[$partner getMaster] getName]] ? 1 : 0 }]
  if { $partner_level != $wanted || [[output_iterm $partner] getNet] ne "NULL" } {
    utl::error FLW 961 "spare_revision_$bit can't give revision bit $bit the value $wanted."
  }
  set net [[$buffer findITerm A] getNet]
  reconnect $tie [[[output_iterm $tie] getMTerm] getName] NULL
  reconnect $partner [[[output_iterm $partner] getMTerm] getName] $net
  utl::info FLW 962 "Revision bit $bit: [$buffer getName]/A now reads [$partner getName] ([$net getName])."
}

# STATUS bit 1: the error logs' summary, where the ECO turns it on
set status_first [llength $changes]
if { $::env(ECO_ERROR_SUMMARY) eq "1" } {
  set read_flop [find_one_inst "u_regs.rdata_core\[1\]"]
  set error_flop [find_one_inst u_regs.err_log_valid]
  set timeout_flop [find_one_inst u_regs.timeout_log_valid]

  # every net that only the address register drives, with its value for each address
  set address_bits [dict create]
  dict for {name inst} $cells_by_name {
    if { [regexp {^u_regs\.addr_q\[([0-9]+)\]\$} $name -> bit] } {
      set output [output_iterm $inst]
      set pin [[$output getMTerm] getName]
      dict set address_bits [[$output getNet] getName] [list $bit [expr { $pin eq "QN" }]]
    }
  }
  if { [dict size $address_bits] != 12 } {
    utl::error FLW 963 "Found [dict size $address_bits] address register bits, not 12."
  }

  set pure_nets [dict keys $address_bits]
  set pure_exprs {}
  set queue $pure_nets
  while { [llength $queue] > 0 } {
    set queue [lassign $queue name]
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set output [output_iterm $inst]
      if { ![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set out_net [[$output getNet] getName]
      if { $out_net in $pure_nets } {
        continue
      }
      set ready 1
      foreach input [input_iterms $inst] {
        if { [$input getNet] eq "NULL" || [[$input getNet] getName] ni $pure_nets } {
          set ready 0
        }
      }
      set master [[$inst getMaster] getName]
      set text [function_expr $inst [pin_function $master [[$output getMTerm] getName]]]
      if { !$ready || $text eq "" } {
        continue
      }
      set pins {}
      foreach input [input_iterms $inst] {
        lappend pins [[$input getMTerm] getName] [[$input getNet] getName]
      }
      lappend pure_nets $out_net
      lappend pure_exprs [list $out_net $pins $text]
      lappend queue $out_net
    }
  }

  # decodes of the STATUS address, 0x00C, high or low on it alone
  set status_address 0x00C
  foreach {name bit} $address_bits {
    set ones($name) 0
    set zeros($name) 0
  }
  foreach item $pure_exprs {
    set ones([lindex $item 0]) 0
    set zeros([lindex $item 0]) 0
    set hit([lindex $item 0]) 0
  }
  for {set address 0} {$address < 4096} {incr address} {
    foreach {name bit} $address_bits {
      lassign $bit index inverted
      set value($name) [expr { (($address >> $index) & 1) ^ $inverted }]
    }
    foreach item $pure_exprs {
      lassign $item name pins text
      array unset v
      foreach {pin net} $pins {
        set v($pin) $value($net)
      }
      set value($name) [expr { [expr $text] ? 1 : 0 }]
      if { $value($name) } {
        incr ones($name)
      } else {
        incr zeros($name)
      }
      if { $address == $status_address } {
        set hit($name) $value($name)
      }
    }
  }
  set decodes {}
  foreach item $pure_exprs {
    set name [lindex $item 0]
    if { $ones($name) == 1 && $hit($name) == 1 } {
      lappend decodes [list $name 1]
    } elseif { $zeros($name) == 1 && $hit($name) == 0 } {
      lappend decodes [list $name 0]
    }
  }
  if { [llength $decodes] == 0 } {
    utl::error FLW 964 "No net decodes the STATUS address."
  }
  utl::info FLW 965 "[llength $pure_exprs] nets follow the address register alone; [llength $decodes] decode the STATUS address: $decodes."

  # The read data enters the flop's load and reset gate on the one pin whose
  # fan-in reaches the address register. Its arc gives its polarity.
  set load_gate [[[[$read_flop findITerm D] getNet] getFirstOutput] getInst]
  set read_pins {}
  foreach iterm [input_iterms $load_gate] {
    set seen [dict create]
    set queue [list [list [$iterm getNet] 0]]
    set reaches 0
    while { [llength $queue] > 0 && !$reaches } {
      set queue [lassign $queue entry]
      lassign $entry net depth
      if { $net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 12 } {
        continue
      }
      dict set seen [$net getName] 1
      if { [dict exists $address_bits [$net getName]] } {
        set reaches 1
        break
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""
           || [function_expr $inst [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]] eq "" } {
        continue
      }
      foreach input [input_iterms $inst] {
        lappend queue [list [$input getNet] [expr { $depth + 1 }]]
      }
    }
    if { $reaches } {
      lappend read_pins $iterm
    }
  }
  if { [llength $read_pins] != 1 } {
    utl::error FLW 966 "[llength $read_pins] pins of [$load_gate getName] carry the read data, where one is needed."
  }
  set read_iterm [lindex $read_pins 0]
  set read_pin [[$read_iterm getMTerm] getName]
  set read_net [$read_iterm getNet]
  set load_output [[[output_iterm $load_gate] getMTerm] getName]
  set senses {}
  foreach edge [get_timing_edges -from [get_pins [$load_gate getName]/$read_pin] -to [get_pins [$load_gate getName]/$load_output]] {
    lappend senses [get_property $edge sense]
  }
  set senses [lsort -unique $senses]
  if { $senses ni {positive_unate negative_unate} } {
    utl::error FLW 967 "[$load_gate getName]/$read_pin is not unate ($senses)."
  }
  set read_high [expr { $senses eq "positive_unate" }]
  utl::info FLW 968 "The read data of [$read_flop getName] enters [$load_gate getName]/$read_pin on [$read_net getName], [expr { $read_high ? "true" : "inverted" }]."

  # the error log flags as their flops give them
  foreach {kind flop} [list error $error_flop timeout $timeout_flop] {
    set output [output_iterm $flop]
    set flag_net($kind) [$output getNet]
    set flag_high($kind) [expr { [[$output getMTerm] getName] ne "QN" }]
  }

  # Spare islands by name, each kind free while all its inputs sit on the island's tie nets
  proc spare_free { inst } {
    if { $inst eq "NULL" } {
      return 0
    }
    foreach iterm [input_iterms $inst] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match spare_*_low_* [$net getName]] } {
        return 0
      }
    }
    return 1
  }
  set islands {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_(.*)_oai22$} [$inst getName] -> island] } {
      lappend islands $island
    }
  }

  # inverters: the island's INVs first, then NAND2s with both inputs joined
  set inverters_needed [expr { !$read_high + $flag_high(error) + $flag_high(timeout) }]
  proc island_inverters { island } {
    set found {}
    foreach kind {inv_0 inv_1 nand2_0 nand2_1 nand2_2} {
      set inst [$::block findInst spare_${island}_$kind]
      if { [spare_free $inst] } {
        lappend found $inst
      }
    }
    return $found
  }

  # The gate that takes the read data, the decode and the two flags should sit
  # nearest the island, so each island is scored with its nearest decode.
  set best_cost -1
  foreach island $islands {
    set oai [$block findInst spare_${island}_oai22]
    set nor [$block findInst spare_${island}_nor2_0]
    set inverters [island_inverters $island]
    if { ![spare_free $oai] || ![spare_free $nor] || [llength $inverters] < $inverters_needed + 1 } {
      continue
    }
    foreach decode $decodes {
      set driver [[[$block findNet [lindex $decode 0]] getFirstOutput] getInst]
      set cost [expr { [distance $oai $load_gate] + [distance $oai $driver] + [distance $oai $error_flop] + [distance $oai $timeout_flop] }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best_cost $cost
        set best [list $island $decode]
      }
    }
  }
  if { $best_cost < 0 } {
    utl::error FLW 969 "No spare island has the free gates that the change needs."
  }
  lassign $best island decode
  lassign $decode decode_name decode_high
  utl::info FLW 970 [format "Island %s with decode %s (%s), %.1f um of spans from the island." \
    $island $decode_name [expr { $decode_high ? "high" : "low" }] [expr { $best_cost / 1000.0 }]]

  set inverters [island_inverters $island]
  proc take_inverter { input name } {
    set inst [lindex $::inverters 0]
    set ::inverters [lrange $::inverters 1 end]
    set net [odb::dbNet_create $::block $name]
    foreach iterm [input_iterms $inst] {
      reconnect $inst [[$iterm getMTerm] getName] $input
    }
    reconnect $inst [[[output_iterm $inst] getMTerm] getName] $net
    return $net
  }

  # active-low forms of the decode and the flags
  set decode_net [$block findNet $decode_name]
  set decode_low [expr { $decode_high ? [take_inverter $decode_net eco_status_address_n] : $decode_net }]
  foreach kind {error timeout} {
    set flag_low($kind) [expr { $flag_high($kind) ? [take_inverter $flag_net($kind) eco_${kind}_log_valid_n] : $flag_net($kind) }]
  }

  # summary = ~((decode_n | error_n) & (decode_n | timeout_n)), high on a read of STATUS with a log valid
  set oai [$block findInst spare_${island}_oai22]
  set summary [odb::dbNet_create $block eco_status_error_summary]
  reconnect $oai A1 $decode_low
  reconnect $oai A2 $flag_low(error)
  reconnect $oai B1 $decode_low
  reconnect $oai B2 $flag_low(timeout)
  reconnect $oai Y $summary

  # the read data ORed with the summary, in the polarity that the load gate takes
  set nor [$block findInst spare_${island}_nor2_0]
  set merged_n [odb::dbNet_create $block eco_status_read_n]
  if { $read_high } {
    reconnect $nor A $read_net
    reconnect $nor B $summary
    reconnect $nor Y $merged_n
    set merged [take_inverter $merged_n eco_status_read]
    reconnect $load_gate $read_pin $merged
  } else {
    set read_true [take_inverter $read_net eco_status_read]
    reconnect $nor A $read_true
    reconnect $nor B $summary
    reconnect $nor Y $merged_n
    reconnect $load_gate $read_pin $merged_n
  }
}

# routing of the changed nets

utl::info FLW 971 "Pins changed:"
foreach change $changes {
  lassign $change inst pin old new
  utl::info FLW 972 "  $inst/$pin: $old -> $new"
}

set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
utl::info FLW 973 "Nets routed again ([llength $rerouted]): [join $rerouted {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_metal_drc.rpt -verbose 1
global_connect

# timing through the changed pins, setup at the slow corner and hold at the fast one
set spef $::env(RESULTS_DIR)/6_0_eco_metal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set through {}
foreach change [lrange $changes $status_first end] {
  lassign $change inst pin old new
  if { [[[$block findInst $inst] findITerm $pin] isInputSignal] } {
    lappend through "$inst/$pin"
  }
}
set through [lsort -unique $through]
foreach pin $through {
  foreach {check corner} {max slow min fast} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $check -corner $corner]
    set kind [expr { $check eq "max" ? "setup" : "hold" }]
    if { [llength $paths] == 0 } {
      utl::info FLW 974 "  $pin $kind at $corner: no timed path"
      continue
    }
    set path [lindex $paths 0]
    utl::info FLW 974 [format "  %s %s at %s: slack %.1f to %s" $pin $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach {check corner} {max slow min fast} {
  if { [llength $through] == 0 } {
    break
  }
  report_checks -through [get_pins $through] -path_delay $check -corner $corner -fields {slew cap fanout} -digits 1
}
utl::info FLW 975 "The metal change took [expr { [clock seconds] - $started }] s."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
