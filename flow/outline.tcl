# Sourced before initialize_floorplan: sets DIE_AREA and CORE_AREA from the
# netlist's area, counting every flop at the size of its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFFHQNx([0-9]+)_(.*)$} [$master getName] -> drive suffix] } {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if { $twin eq "NULL" } {
      utl::error FLW 910 "No scan twin for [$master getName]."
    }
    set twin_area [expr { double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) }]
    set cell_area [expr { $cell_area + $twin_area - $area }]
  }
}

# 5:1 die around a core of whole rows and sites holding cells and macros at 48%.
# The core stands four rows in from the die, so that the rails on its edges
# and the SRAM grids' halos stay inside the die.
set utilization 0.48
set aspect 5.0
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set margin [expr { 4 * $row_height }]
if { $margin % $site_width != 0 || ($aspect * $row_height) != int($aspect * $row_height / $site_width) * $site_width } {
  utl::error FLW 912 "Rows of [$site getName] do not fit a 5:1 die in whole sites."
}
set core_dbu [expr { ($cell_area + $macro_area) / $utilization * $dbu * $dbu }]
set core_height [expr { (-8.0 * $margin + sqrt(64.0 * $margin * $margin + 20.0 * $core_dbu)) / 10.0 }]
set rows [expr { round($core_height / $row_height) }]

# The outline is frozen with the RTL: 354 rows, a die of 488.700 x 97.740 um, from 9,690 um2 of
# cells with scan and 12,640 um2 of macros at 48% (run final-01). Later netlists keep it, and the
# utilization that they give is printed below.
set frozen_rows 354
if { $rows != $frozen_rows } {
  utl::warn FLW 913 "This netlist alone would take $rows rows; the frozen outline keeps $frozen_rows."
}
set rows $frozen_rows
set height [expr { $rows * $row_height + 2 * $margin }]
set width [expr { int($aspect * $height) }]

proc microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDefUnits] }]]
}
set ::env(DIE_AREA) "0 0 [microns $width] [microns $height]"
set ::env(CORE_AREA) "[microns $margin] [microns $margin] [microns [expr { $width - $margin }]] [microns [expr { $height - $margin }]]"
set core_area [expr { double($width - 2 * $margin) * ($height - 2 * $margin) / ($dbu * $dbu) }]
utl::info FLW 911 [format "Die %s um, core %s um: cells with scan %.0f um2, macros %.0f um2, %d rows of %d sites, %.1f%% utilization." \
  $::env(DIE_AREA) $::env(CORE_AREA) $cell_area $macro_area $rows [expr { ($width - 2 * $margin) / $site_width }] \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# The revision bits' kept tie cells and buffers stay as synthesis wrote them, out of
# tie fanout repair and buffer removal, so that each bit keeps its own tie cell.
set revision_cells 0
foreach inst [$block getInsts] {
  if { [string match {u_regs.g_revision\[*\].u_bit.*} [string map {\\ {}} [$inst getName]]] } {
    $inst setDoNotTouch 1
    incr revision_cells
  }
}
if { $revision_cells != 16 } {
  utl::error FLW 914 "Found $revision_cells revision cells, where each of the 8 bits has a tie cell and a buffer."
}
