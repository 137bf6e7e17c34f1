set block [ord::get_db_block]

# every supply pin on a net
set open {}
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { $open ne "" } {
  utl::error FLW 950 "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]."
}

# grid joined from every pin to the top straps
set stage_args {}
if { $unplaced > 0 } {
  set stage_args -floorplanning
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage_args
}
