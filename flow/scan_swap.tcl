set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if { $scan_en eq "NULL" } {
  utl::error FLW 940 "No net scan_en to drive the scan enables."
}

# scan inputs tied low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_pin] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  if { ![regexp {^DFFHQNx([0-9]+)_(.*)$} [$master getName] -> drive suffix] } {
    if { [string match ICG* [$master getName]] } {
      continue
    }
    utl::error FLW 941 "Register [$inst getName] is a [$master getName], which has no scan twin."
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]

  # keep the name, nets and group, change the cell
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect $tie_net
  if { $group ne "NULL" } {
    $group addInst $inst
  }
  incr swapped
}
utl::info FLW 942 "$swapped registers swapped to scan cells."
