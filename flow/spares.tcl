source $::env(DESIGN_DIR)/line_buffer.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# island contents, in row order
set ::island_cells {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nand2_2 NAND2x1
  nor2_0 NOR2x1 nor2_1 NOR2x1 nor2_2 NOR2x1
  inv_0 INVx1 inv_1 INVx1
  aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 buf BUFx2
  flop SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set ::inputs_per_tie 16

proc master_of { name } {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if { $master eq "NULL" } {
    utl::error FLW 940 "No master ${name}_ASAP7_75t_L."
  }
  return $master
}

# Lays instances left to right from x in the row that holds y, past taps and
# other fixed cells, and fixes them there.
proc place_in_row { insts x y } {
  set block [ord::get_db_block]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax] } {
      set row $candidate
    }
  }
  if { $row eq "" } {
    utl::error FLW 941 [format "No row holds the island at %.2f %.2f um." \
      [expr { double($x) / [$block getDefUnits] }] [expr { double($y) / [$block getDefUnits] }]]
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_y [$box yMin]
  set taken {}
  foreach other [$block getInsts] {
    if { ![$other isPlaced] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMin] < [$box yMax] && [$other_box yMax] > $row_y } {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set cursor [expr { [$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width }]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set moved 1
    while { $moved } {
      set moved 0
      foreach span $taken {
        if { [lindex $span 0] < $cursor + $width && [lindex $span 1] > $cursor } {
          set cursor [expr { [$box xMin] + int(ceil(double([lindex $span 1] - [$box xMin]) / $site_width)) * $site_width }]
          set moved 1
        }
      }
    }
    if { $cursor + $width > [$box xMax] } {
      utl::error FLW 942 "Island cell [$inst getName] runs past the end of row [$row getName]."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus LOCKED
    lappend taken [list $cursor [expr { $cursor + $width }]]
    set cursor [expr { $cursor + $width }]
  }
}

# Builds one island at x, y: its gates and flop, and the tie cells that hold
# their inputs low. Spare flops take the root clock, so that an ECO that uses
# one routes only its data.
proc build_island { name x y } {
  set island_cells $::island_cells
  set inputs_per_tie $::inputs_per_tie
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set insts {}
  set inputs {}
  foreach {kind master} $island_cells {
    set inst [odb::dbInst_create $block [master_of $master] spare_${name}_$kind]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        $iterm connect $clock_net
      } else {
        lappend inputs $iterm
      }
    }
  }
  set ties [expr { ([llength $inputs] + $inputs_per_tie - 1) / $inputs_per_tie }]
  for { set index 0 } { $index < $ties } { incr index } {
    set tie [odb::dbInst_create $block [master_of TIELOx1] spare_${name}_input_tie_$index]
    set net [odb::dbNet_create $block spare_${name}_low_$index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr { $index * $inputs_per_tie }] [expr { ($index + 1) * $inputs_per_tie - 1 }]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie
  }
  place_in_row $insts $x $y
  foreach inst $insts {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  return [llength $insts]
}

# where the islands go
set macros [line_buffer_macros $block]
set region [$block findRegion register_block]
if { $region eq "NULL" } {
  utl::error FLW 943 "The register block's region is missing."
}
set region_box [lindex [$region getBoundaries] 0]
set heights [list [expr { [$core yMin] + [$core dy] / 6 }] [expr { [$core yMin] + [$core dy] / 2 }] \
  [expr { [$core yMin] + 5 * [$core dy] / 6 }]]

set islands {}
set register_x [expr { ([$region_box xMin] + [$region_box xMax]) / 2 - 3 * $dbu }]
foreach y $heights index {0 1 2} {
  lappend islands register_$index $register_x $y
}
foreach slice {0 1 2 3 4} {
  set left [[[dict get $macros $slice 0] getBBox] xMax]
  set right [[[dict get $macros $slice 1] getBBox] xMin]
  set x [expr { ($left + $right) / 2 - 3 * $dbu }]
  foreach y $heights index {0 1 2} {
    lappend islands slice${slice}_$index $x $y
  }
}
set control_left [[[dict get $macros 1 1] getBBox] xMax]
set control_right [[[dict get $macros 2 0] getBBox] xMin]
set columns [expr { max(1, round(double($control_right - $control_left) / (28 * $dbu))) }]
for { set column 0 } { $column < $columns } { incr column } {
  set x [expr { $control_left + (2 * $column + 1) * ($control_right - $control_left) / (2 * $columns) - 3 * $dbu }]
  foreach y $heights index {0 1 2} {
    lappend islands control${column}_$index $x $y
  }
}

set spare_count 0
foreach {name x y} $islands {
  incr spare_count [build_island $name $x $y]
}

# Revision: each bit's kept tie cell and buffer move to the middle register
# island with a tie of the other level beside them, so that a metal change can
# move the buffer's input to either.
set revision [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_regs\.g_revision\[([0-7])\]\.u_bit\.} [string map {\\ {}} [$inst getName]] -> bit] } {
    if { [string match TIE* [[$inst getMaster] getName]] } {
      dict set revision $bit tie $inst
    } else {
      dict set revision $bit buffer $inst
    }
  }
}
set revision_insts {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  if { ![dict exists $revision $bit tie] || ![dict exists $revision $bit buffer] } {
    utl::error FLW 944 "Revision bit $bit has no kept tie cell and buffer."
  }
  set tie [dict get $revision $bit tie]
  set buffer [dict get $revision $bit buffer]
  if { [[$tie getMaster] getName] eq "TIEHIx1_ASAP7_75t_L" } {
    set other TIELOx1
  } else {
    set other TIEHIx1
  }
  set partner [odb::dbInst_create $block [master_of $other] spare_revision_$bit]
  $partner setDoNotTouch 1
  lappend revision_insts $tie $partner $buffer
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
place_in_row $revision_insts $register_x [expr { [lindex $heights 1] + 2 * $row_height }]

utl::info FLW 945 [format "%d spare islands of %d cells, %d cells in all; revision ties beside register_1." \
  [expr { [llength $islands] / 3 }] [expr { $spare_count * 3 / [llength $islands] }] $spare_count]
