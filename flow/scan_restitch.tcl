set block [ord::get_db_block]

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc single_input_cell { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isSequential] && ![$master isBlock] && [llength [signal_inputs $inst]] == 1 }]
}

# Removes buffers and inverters left driving nothing, back through their inputs.
# Registers stay, also those whose only load was the chain.
proc sweep_buffers { inst } {
  if { ![single_input_cell $inst] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return 0
      }
    }
  }
  set input [[lindex [signal_inputs $inst] 0] getNet]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  set removed 1
  if { $input ne "NULL" } {
    set driver [driver_of $input]
    if { $driver ne "" } {
      incr removed [sweep_buffers [$driver getInst]]
    }
  }
  return $removed
}

# chain ends at the ports, past their buffers
proc chain_head { index } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![single_input_cell [[lindex $loads 0] getInst]] } {
      return $net
    }
    set output ""
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output eq "" || [$output getNet] eq "NULL" } {
      return $net
    }
    set net [$output getNet]
  }
}

proc chain_tail { index } {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set load $bterm
  set net [$bterm getNet]
  while { 1 } {
    set driver [driver_of $net]
    set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    if { $driver eq "" || ![single_input_cell [$driver getInst]] || $loads > 1 } {
      return $load
    }
    set load [lindex [signal_inputs [$driver getInst]] 0]
    set net [$load getNet]
  }
}

# scan registers by clock port, then by the tree's leaf net on their clock pin
set domains [dict create]
set leaf_of [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || ![[$inst getMaster] isSequential] || [is_spare $inst] } {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  dict set leaf_of $inst [[$inst findITerm CLK] getNet]
}

# a register fed from a port or another domain within a few gates may be a synchronizer's first stage
set domain_of [dict create]
dict for {port insts} $domains {
  foreach inst $insts {
    dict set domain_of $inst $port
  }
}
set first_stage [dict create]
dict for {port insts} $domains {
  foreach inst $insts {
    foreach source [data_sources [$inst findITerm D]] {
      if { $source eq "port" || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $port) } {
        dict set first_stage $inst 1
      }
    }
  }
}

# chains shared out by register count, the largest domain first, as at placement
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    incr chain_count
  }
}
set total 0
set sizes {}
dict for {port insts} $domains {
  incr total [llength $insts]
  lappend sizes [list $port [llength $insts]]
}
set shares [dict create]
set given 0
foreach size [lsort -integer -index 1 $sizes] {
  set port [lindex $size 0]
  if { [dict size $shares] == [dict size $domains] - 1 } {
    set share [expr { $chain_count - $given }]
  } else {
    set share [expr { max(1, int(round(double($chain_count) * [lindex $size 1] / $total))) }]
  }
  dict set shares $port $share
  incr given $share
}

# Leaves are taken from south to north by the centre of their registers, so
# that each chain holds whole leaves but where the equal split cuts one. A
# chain then runs west through the southern half of its leaves and back east
# through the northern half, to start and end near the scan ports on the east
# edge, and visits each leaf once. A hop between leaves crosses their skew,
# and one within a leaf does not.
set chains {}
foreach size [lsort -integer -decreasing -index 1 $sizes] {
  set port [lindex $size 0]
  set members [dict create]
  foreach inst [dict get $domains $port] {
    dict lappend members [dict get $leaf_of $inst] $inst
  }
  set leaves {}
  dict for {leaf insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [centre_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $insts]
    lappend leaves [list $leaf [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  set by_leaf {}
  foreach leaf [lsort -integer -index 2 $leaves] {
    set insts {}
    foreach inst [dict get $members [lindex $leaf 0]] {
      lappend insts [list $inst {*}[centre_of $inst]]
    }
    foreach entry [lsort -integer -index 2 $insts] {
      lappend by_leaf [list [lindex $entry 0] [lindex $leaf 0] [lindex $leaf 1] [lindex $leaf 2] {*}[lrange $entry 1 2]]
    }
  }

  set count [dict get $shares $port]
  set length [expr { int(ceil(double([llength $by_leaf]) / $count)) }]
  for { set part 0 } { $part < $count } { incr part } {
    set share [lrange $by_leaf [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]
    set part_leaves {}
    foreach entry $share {
      if { [lsearch -exact $part_leaves [lindex $entry 1]] < 0 } {
        lappend part_leaves [lindex $entry 1]
      }
    }
    set southern [lrange $part_leaves 0 [expr { [llength $part_leaves] / 2 - 1 }]]
    set outward {}
    set inward {}
    foreach entry $share {
      if { [lindex $entry 1] in $southern } {
        lappend outward $entry
      } else {
        lappend inward $entry
      }
    }
    set order {}
    foreach entry [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 4 $outward]] {
      lappend order [lindex $entry 0]
    }
    foreach entry [lsort -integer -index 2 [lsort -integer -index 4 $inward]] {
      lappend order [lindex $entry 0]
    }

    # end on a register that is not a synchronizer's first stage
    for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
      if { ![dict exists $first_stage [lindex $order $last]] } {
        break
      }
    }
    if { $last < 0 } {
      utl::error FLW 983 "A chain of $port holds only first stages of synchronizers."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $port $order]
  }
}
if { [llength $chains] != $chain_count } {
  utl::error FLW 984 "[llength $chains] chains for $chain_count scan ports."
}

# ends of the chains as stitched at placement
set heads {}
set tails {}
for { set index 0 } { $index < $chain_count } { incr index } {
  lappend heads [chain_head $index]
  lappend tails [chain_tail $index]
}

# stitch anew
set old_nets {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
  }
}
foreach tail $tails {
  if { [$tail getNet] ne "NULL" } {
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
  }
}
set hops 0
set crossings 0
set index 0
foreach chain $chains {
  set previous [lindex $heads $index]
  set previous_leaf ""
  foreach inst [lindex $chain 1] {
    [$inst findITerm SI] connect $previous
    set leaf [dict get $leaf_of $inst]
    if { $previous_leaf ne "" } {
      incr hops
      if { $leaf ne $previous_leaf } {
        incr crossings
      }
    }
    set previous_leaf $leaf
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }
  [lindex $tails $index] connect $previous
  incr index
}

# buffers of the old scan nets that drive nothing now
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" } {
    continue
  }
  if { [single_input_cell [$driver getInst]] } {
    incr removed [sweep_buffers [$driver getInst]]
  } else {
    $driver disconnect
    odb::dbNet_destroy $net
  }
}
utl::info FLW 985 "[llength $chains] chains stitched anew by leaf: $crossings of $hops hops cross between leaves, $removed buffers of the old scan nets removed."
