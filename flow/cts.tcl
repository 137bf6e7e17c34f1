set block [ord::get_db_block]

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers on every SRAM input. Their
# clock pins leave the net here, and cts_finish.tcl hangs them on leaves of the
# register tree.
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_full_name $source]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins wait for the register tree."

