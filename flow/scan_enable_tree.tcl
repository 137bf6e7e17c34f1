source $::env(DESIGN_DIR)/netlist_trace.tcl

# scan_en is static in the functional mode and runs at 100 MHz in shift, so its
# tree answers only to slew and load. Placement's own repair builds it from
# small buffers that each drive some 20 pins. Here it is built from the
# placed loads instead: one leaf buffer for each patch of about 60 pins, one
# branch buffer for each band of the strip, and the root at the port.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set scan_net [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_L]
set root_master [$db findMaster BUFx24_ASAP7_75t_L]
set patch [expr { 12 * $dbu }]
set band [expr { 32 * $dbu }]
set leaf_limit 64

proc centroid { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

proc place_at { inst point } {
  lassign $point x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
}

# The loads behind the buffers and inverter pairs that port buffering and
# placement's repair put on the net. Those cells are removed, and the loads
# move to the new tree.
set loads {}
set frontier [list [list $scan_net 0]]
while { $frontier ne "" } {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match INV* $master] } {
        lappend next [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [string match INV* $master] }]]
        $iterm disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        continue
      }
      if { $inverted } {
        utl::error FLW 939 "[$inst getName] takes scan_en inverted."
      }
      lappend loads $iterm
    }
    if { $net ne $scan_net } {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  set frontier $next
}

# loads by group and patch
set patches [dict create]
foreach iterm $loads {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set group [$inst getGroup]
  set key [list [expr { $group eq "NULL" ? "" : [$group getName] }] \
             [expr { [$box xMin] / $patch }] [expr { [$box yMin] / $patch }]]
  dict lappend patches $key $iterm
}

# leaves, a patch split where it holds more than the limit
set leaves {}
set index 0
foreach key [dict keys $patches] {
  set group_name [lindex $key 0]
  set members [lsort -command { apply { { a b } {
    expr { [[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin] }
  } } } [dict get $patches $key]]
  set parts [expr { ([llength $members] + $leaf_limit - 1) / $leaf_limit }]
  set size [expr { ([llength $members] + $parts - 1) / $parts }]
  for { set first 0 } { $first < [llength $members] } { incr first $size } {
    set part [lrange $members $first [expr { $first + $size - 1 }]]
    set buffer [odb::dbInst_create $block $leaf_master scan_en_leaf_$index]
    set net [odb::dbNet_create $block scan_en_leaf_net_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    place_at $buffer [centroid $part]
    if { $group_name ne "" } {
      [$block findGroup $group_name] addInst $buffer
    }
    lappend leaves $buffer
    incr index
  }
}

# branches by band along the strip
set bands [dict create]
foreach leaf $leaves {
  dict lappend bands [expr { [[$leaf getBBox] xMin] / $band }] [$leaf findITerm A]
}
set branches {}
foreach key [lsort -integer [dict keys $bands]] {
  set inputs [dict get $bands $key]
  set buffer [odb::dbInst_create $block $branch_master scan_en_branch_$key]
  set net [odb::dbNet_create $block scan_en_branch_net_$key]
  [$buffer findITerm Y] connect $net
  foreach iterm $inputs {
    $iterm connect $net
  }
  place_at $buffer [centroid $inputs]
  lappend branches [$buffer findITerm A]
}

# root beside the port, which also serves as the port's buffer
set root [odb::dbInst_create $block $root_master scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm Y] connect $root_net
foreach iterm $branches {
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_net
set core [$block getCoreArea]
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set root_y [expr { max([$core yMin], min($pin_y, [$core yMax] - [$root_master getHeight])) }]
place_at $root [list [expr { [$core xMax] - 2 * [$root_master getWidth] }] $root_y]
global_connect
utl::info FLW 937 "scan_en tree: [llength $loads] loads on [llength $leaves] leaves, [llength $branches] branches and a root."
