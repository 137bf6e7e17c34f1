source $::env(DESIGN_DIR)/line_buffer.tcl
source $::env(DESIGN_DIR)/netlist_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc snap { value step } {
  return [expr { int(round(double($value) / $step)) * $step }]
}

# line buffer slices
set macros [line_buffer_macros $block]
set macro_width 0
set macro_height 0
foreach slice [dict keys $macros] {
  foreach bank {0 1} {
    set master [[dict get $macros $slice $bank] getMaster]
    set macro_width [expr { max($macro_width, [$master getWidth]) }]
    set macro_height [expr { max($macro_height, [$master getHeight]) }]
  }
}
set channel [snap [expr { 20.0 * $dbu }] $site_width]
set slice_width [expr { 2 * $macro_width + $channel }]

# register block at the west end, sized from its cells
set reg_ack [$block findBTerm reg_ack]
if { $reg_ack eq "NULL" || [$reg_ack getNet] eq "NULL" } {
  utl::error FLW 920 "Port reg_ack is missing or unconnected."
}

# back from the port through its buffers to a cell of the register block
set reg_prefix ""
set net [$reg_ack getNet]
for { set depth 0 } { $depth < 8 && $reg_prefix eq "" && $net ne "NULL" } { incr depth } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    break
  }
  regexp {^([^.]+)\.} [string map {\\ {}} [$driver getName]] -> reg_prefix
  set net "NULL"
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
    }
  }
}
if { $reg_prefix eq "" } {
  utl::error FLW 921 "Cannot find the register block from the driver of reg_ack."
}
set members [dict create]
foreach inst [$block getInsts] {
  if { [string match "${reg_prefix}.*" [string map {\\ {}} [$inst getName]]] } {
    dict set members $inst 1
  }
}

# its logic carries no hierarchy in the flat netlist: take in the gates whose
# every load is already in the block, back from its registers
set frontier [dict keys $members]
while { $frontier ne "" } {
  set next {}
  foreach inst $frontier {
    foreach input [signal_inputs $inst] {
      if { [$input getNet] eq "NULL" } {
        continue
      }
      set driver [driver_of [$input getNet]]
      if { $driver eq "" } {
        continue
      }
      set gate [$driver getInst]
      if { [dict exists $members $gate] || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock] } {
        continue
      }
      set inside 1
      foreach output [$gate getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          if { [llength [[$output getNet] getBTerms]] > 0 } {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $members [$load getInst]] } {
              set inside 0
            }
          }
        }
      }
      if { $inside } {
        dict set members $gate 1
        lappend next $gate
      }
    }
  }
  set frontier $next
}
set reg_cells [dict keys $members]
set reg_area 0.0
foreach inst $reg_cells {
  set master [$inst getMaster]
  set reg_area [expr { $reg_area + double([$master getWidth]) * [$master getHeight] }]
}

# half full, with scan twins and repair room, and no narrower than a channel
set reg_width [snap [expr { 2.0 * 1.4 * $reg_area / [$core dy] }] $site_width]
set reg_width [expr { max($reg_width, $channel) }]

# slices 0 and 1 west of the control region, 2, 3 and byte enables east of it
set west_x [expr { [$core xMin] + $reg_width }]
set east_x [expr { [$core xMax] - 3 * $slice_width }]
if { $east_x - ($west_x + 2 * $slice_width) < 4 * $channel } {
  utl::error FLW 922 "The control region between the slices is under [expr { 4 * $channel / $dbu }] um wide."
}
set y [$core yMin]
foreach slice {0 1 2 3 4} {
  if { $slice < 2 } {
    set x [expr { $west_x + $slice * $slice_width }]
  } else {
    set x [expr { $east_x + ($slice - 2) * $slice_width }]
  }
  set bank0 [dict get $macros $slice 0]
  set bank1 [dict get $macros $slice 1]
  # place_macro sets the pins on the routing tracks, which moves the row up by a half track
  place_macro -macro_name [$bank0 getName] -orientation MY \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  $bank0 setPlacementStatus FIRM
  place_macro -macro_name [$bank1 getName] -orientation R0 \
    -location [list [expr { double($x + $macro_width + $channel) / $dbu }] [expr { double($y) / $dbu }]]
  $bank1 setPlacementStatus FIRM
}

check_macros $block

# routing band above the macro row
set band_bottom 0
foreach slice [dict keys $macros] {
  set band_bottom [expr { max($band_bottom, [[[dict get $macros $slice 0] getBBox] yMax]) }]
}
if { [$core yMax] - $band_bottom < 5 * $dbu } {
  utl::error FLW 926 "The core leaves [expr { double([$core yMax] - $band_bottom) / $dbu }] um above the macros for the routing band."
}
odb::dbBlockage_create $block $west_x $band_bottom [expr { $west_x + 2 * $slice_width }] [$core yMax]
odb::dbBlockage_create $block $east_x $band_bottom [$core xMax] [$core yMax]

# rows in the band keep only the register block and control region, so that no tap lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $band_bottom } {
    continue
  }
  set origin_x [$box xMin]
  set pieces [list $origin_x $west_x [expr { $west_x + 2 * $slice_width }] $east_x]
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  foreach {left right} $pieces {
    set left [expr { $origin_x + int(ceil(double($left - $origin_x) / $site_width)) * $site_width }]
    set count [expr { ($right - $left) / $site_width }]
    if { $count > 0 } {
      odb::dbRow_create $block ${name}_$left $site $left [$box yMin] $orient $direction $count $spacing
    }
  }
}

# register block region
set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $west_x [$core yMax]
set group [odb::dbGroup_create $region register_block]
foreach inst $reg_cells {
  $group addInst $inst
}

utl::info FLW 925 [format "Slices at %.2f and %.2f um, %.2f um wide with %.2f um channels; register block %s, %d cells in %.2f um." \
  [expr { double($west_x) / $dbu }] [expr { double($east_x) / $dbu }] [expr { double($slice_width) / $dbu }] \
  [expr { double($channel) / $dbu }] $reg_prefix [llength $reg_cells] [expr { double($reg_width) / $dbu }]]
