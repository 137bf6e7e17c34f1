# The line buffer's macros, found by master and read from their instance paths.
# Returns a dict: slice (0 to 3 for data, 4 for byte enables) -> bank -> instance.
proc line_buffer_macros { block } {
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set path [string map {\\ {}} [$inst getName]]
    if { ![regexp {bank[^0-9.]*([0-9]+)} $path -> bank] } {
      utl::error FLW 901 "Cannot read the bank of macro $path ($master)."
    }
    switch $master {
      fakeram_256x128 {
        set slice ""
        foreach word {slice lane word data} {
          if { [regexp "${word}\[^0-9.\]*(\[0-9\]+)" $path -> slice] } {
            break
          }
        }
        if { $slice eq "" || $slice > 3 } {
          utl::error FLW 902 "Cannot read the data slice of macro $path."
        }
      }
      fakeram_256x64 {
        set slice 4
      }
      default {
        utl::error FLW 903 "Macro $path has an unexpected master $master."
      }
    }
    if { [dict exists $macros $slice $bank] } {
      utl::error FLW 904 "Two macros in slice $slice bank $bank: $path and [[dict get $macros $slice $bank] getName]."
    }
    dict set macros $slice $bank $inst
  }
  for { set slice 0 } { $slice < 5 } { incr slice } {
    foreach bank {0 1} {
      if { ![dict exists $macros $slice $bank] } {
        utl::error FLW 905 "No macro found for slice $slice bank $bank."
      }
    }
  }
  return $macros
}

# Every macro placed and fixed inside the core, on the manufacturing grid, apart from the others.
proc check_macros { block } {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      utl::error FLW 906 "Macro $name is [$inst getPlacementStatus], not fixed in place."
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 907 "Macro $name lies outside the core."
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      utl::error FLW 908 "Macro $name is off the manufacturing grid."
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        utl::error FLW 909 "Macros $name and [$other getName] overlap."
      }
    }
    lappend placed $inst
  }
}
