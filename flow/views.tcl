set design $::env(DESIGN_NAME)
set view $::env(VIEW)

# libraries
# The layout view reads both corners of the flow, so that each port budget's reference pin is near the
# mean clock arrival at both. A timing model reads its own corner alone, because with several corners
# loaded a model can take figures of the slow corner, such as its clocks' minimum period.
if { $view eq "layout" } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
  foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
  }
}

read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# functional constraints, as sign-off reads them after the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if { $view eq "layout" } {
  source $::env(SDC_FILE)
} else {
  # write_timing_model can count the clock port's driving cell into every arc of the model, so the
  # driving cells are passed over while the constraints are read, and the top gives the slews instead.
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell { args } {}
  source $::env(SDC_FILE)
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

if { $view ne "layout" } {
  write_timing_model -library_name ${design}_$view -cell_name $design $::env(VIEW_LIB)
} else {
  write_sdc -no_timestamp $::env(VIEW_SDC)

  # write_sdc ties each driving cell to the slow library, which a fast corner's session lacks, so the
  # library is dropped and each corner takes the buffer from its own, as the constraints do.
  set stream [open $::env(VIEW_SDC)]
  set constraints [read $stream]
  close $stream
  regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
  set stream [open $::env(VIEW_SDC) w]
  puts -nonewline $stream $constraints
  close $stream

  # Every M9 shape of the block is a supply strap, and the straps are the supply pins that the bumps
  # feed. Their wires and vias are taken out of the session's copy before the abstract is written, so
  # that M9 holds the supply pins and no obstruction, while each layer below it is blocked over the die.
  set block [ord::get_db_block]
  set supply_layer [[ord::get_db_tech] findLayer M9]
  set removed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if { $layer eq $supply_layer } {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  utl::info FLW 962 "$removed supply shapes on [$supply_layer getName] are left out of the abstract."
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
