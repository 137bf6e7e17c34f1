source $::env(DESIGN_DIR)/netlist_trace.tcl

set block [ord::get_db_block]

proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes cells left driving nothing, back through their inputs.
proc sweep { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [signal_inputs $inst] {
    if { [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if { $driver ne "" } {
      sweep [$driver getInst]
    }
  }
}

# scan registers by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || ![[$inst getMaster] isSequential] || [is_spare $inst] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port eq "" } {
    utl::error FLW 972 "Register [$inst getName] has no clock from a port."
  }
  dict lappend domains $port $inst
}

# a register fed from a port or another domain within a few gates may be a synchronizer's first stage
set first_stage [dict create]
set domain_of [dict create]
dict for {port insts} $domains {
  foreach inst $insts {
    dict set domain_of $inst $port
  }
}
dict for {port insts} $domains {
  foreach inst $insts {
    foreach source [data_sources [$inst findITerm D]] {
      if { $source eq "port" || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $port) } {
        dict set first_stage $inst 1
      }
    }
  }
}

# chains shared out by register count, at least one a domain
set scan_ins {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    lappend scan_ins $index
  }
}
set chain_count [llength $scan_ins]
set total 0
dict for {port insts} $domains {
  incr total [llength $insts]
}
set sizes {}
dict for {port insts} $domains {
  lappend sizes [list $port [llength $insts]]
}
set shares [dict create]
set given 0
foreach size [lsort -integer -index 1 $sizes] {
  set port [lindex $size 0]
  if { [dict size $shares] == [dict size $domains] - 1 } {
    set share [expr { $chain_count - $given }]
  } else {
    set share [expr { max(1, int(round(double($chain_count) * [llength [dict get $domains $port]] / $total))) }]
  }
  dict set shares $port $share
  incr given $share
}

# The scan ports lie on the east edge, so each chain takes a band of equal count
# from south to north, runs west along its lower half and back east along its
# upper half, and starts and ends near them.
set chains {}
foreach size [lsort -integer -decreasing -index 1 $sizes] {
  set port [lindex $size 0]
  set insts [dict get $domains $port]
  set count [dict get $shares $port]
  set located {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend located [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set located [lsort -integer -index 2 $located]
  set size [expr { int(ceil(double([llength $located]) / $count)) }]
  for { set band 0 } { $band < $count } { incr band } {
    set members [lrange $located [expr { $band * $size }] [expr { ($band + 1) * $size - 1 }]]
    set half [expr { [llength $members] / 2 }]
    set order {}
    foreach member [lsort -integer -decreasing -index 1 [lrange $members 0 [expr { $half - 1 }]]] {
      lappend order [lindex $member 0]
    }
    foreach member [lsort -integer -index 1 [lrange $members $half end]] {
      lappend order [lindex $member 0]
    }

    # end on a register that is not a synchronizer's first stage
    for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
      if { ![dict exists $first_stage [lindex $order $last]] } {
        break
      }
    }
    if { $last < 0 } {
      utl::error FLW 973 "A chain of $port holds only first stages of synchronizers."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $port $order]
  }
}

# stitch scan_in[k] through the chain to scan_out[k], the largest domain first
set tie ""
set index 0
foreach chain $chains {
  lassign $chain port order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      set tie [driver_of [$si getNet]]
      $si disconnect
    }
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # the port's own buffer, if any, now takes the chain in place of the tie
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set stage [driver_of [$scan_out getNet]]
  if { $stage ne "" && [llength [signal_inputs [$stage getInst]]] == 1 } {
    set input [lindex [signal_inputs [$stage getInst]] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
  }
  if { $old ne "NULL" && [driver_of $old] ne "" } {
    sweep [[driver_of $old] getInst]
  }
  utl::info FLW 974 "Chain $index on $port: [llength $order] registers, ending at [[lindex $order end] getName]."
  incr index
}
if { $index != $chain_count } {
  utl::error FLW 975 "$index chains for $chain_count scan ports."
}

# the tie that held the scan inputs is left without loads
if { $tie ne "" } {
  sweep [$tie getInst]
}
source $::env(DESIGN_DIR)/scan_enable_tree.tcl
