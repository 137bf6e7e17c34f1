source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_state { stage } {
  utl::info FLW 940 [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps, slew %d, capacitance %d, fanout %d violations." \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Pins of every net, and master and place of every cell but fill, to find what
# the repair touched.
proc netlist_state { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $cells]
}

# parasitics of the routed design at both corners
set spef $::env(RESULTS_DIR)/6_0_eco_before.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_state before

lassign [netlist_state $block] nets_before cells_before

# repair on the routed design, moving no cell that stays
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_cell_moves

# Sign-off read 8.6 ps of hold at FF from wr_valid to wr_ready where this stage
# had left 13 ps, so the last hold repair keeps 17 ps.
set ::env(HOLD_SLACK_MARGIN) 17
repair_timing_helper -hold

# new and resized cells are legalized around the others, which stay locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or whose cells moved or changed size
lassign [netlist_state $block] nets_after cells_after
set touched [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set touched $name 1
  }
}
dict for {name cell} $cells_after {
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell } {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set added [expr { [dict size $cells_after] - [dict size $cells_before] }]
utl::info FLW 941 "The repair added $added cells and touched [dict size $touched] nets, whose wires are routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose]
if { $violations ne "" && $violations != 0 } {
  utl::error FLW 942 "check_placement found $violations faults after the ECO."
}

# timing of the new wires, as the final report will extract them
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_state after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
