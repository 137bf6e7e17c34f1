read_db $::env(ODB_FILE)
source $::env(DESIGN_DIR)/netlist_trace.tcl

# Spare cells that feed no cell of the function are left out of this copy, so
# that the scan and netlist checks see the function alone: the spare flops are
# on no chain by design. A spare that an ECO has taken into use stays, with the
# tie cells that still hold its other inputs. The database keeps every spare.
set block [ord::get_db_block]
set used [dict create]
foreach inst [$block getInsts] {
  if { ![is_spare $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [llength [[$iterm getNet] getBTerms]] > 0 } {
      dict set used $inst 1
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && ![is_spare [$load getInst]] } {
        dict set used $inst 1
      }
    }
  }
}
set holding {}
foreach inst [$block getInsts] {
  if { ![is_spare $inst] || [dict exists $used $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [dict exists $used [$load getInst]] } {
          lappend holding $inst
        }
      }
    }
  }
}
foreach inst $holding {
  dict set used $inst 1
}
set left_out 0
foreach inst [$block getInsts] {
  if { [is_spare $inst] && ![dict exists $used $inst] } {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr left_out
  }
}
utl::info FLW 950 "$left_out unused spare cells left out of the netlist, [dict size $used] in use kept."

write_verilog $::env(NETLIST_FILE)
