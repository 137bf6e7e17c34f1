# Buffers and inverters that repair adds belong to no group, and the legalizer
# keeps them out of the register block's region, so that their wires cross the
# slice 0 macro. Those between a driver and loads that are all in the region's
# group join it; buffers on nets that enter the region stay where repair put them.
source $::env(DESIGN_DIR)/netlist_trace.tcl

set block [ord::get_db_block]
set joined 0
foreach group [$block getGroups] {
  if { [$group getRegion] eq "NULL" } {
    continue
  }
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]
           || [llength [signal_inputs $inst]] != 1 } {
        continue
      }
      set loads 0
      set inside 1
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        if { [llength [[$output getNet] getBTerms]] > 0 } {
          set inside 0
        }
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] } {
            incr loads
            if { [[$load getInst] getGroup] ne $group } {
              set inside 0
            }
          }
        }
      }
      set source [driver_of [[lindex [signal_inputs $inst] 0] getNet]]
      if { $source eq "" || [[$source getInst] getGroup] ne $group } {
        set inside 0
      }
      if { $inside && $loads > 0 } {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
}
utl::info FLW 985 "$joined buffers joined the groups of their loads."
