set design $::env(DESIGN_NAME)
set view $::env(VIEW)

# libraries
# The constraints read both corners of the flow, so that each port budget's reference pin is near the
# mean clock arrival at both. A timing model or an extraction reads its own corner alone, because with
# several corners loaded a model can take figures of the slow corner, such as its clocks' minimum period.
if { $view eq "constraints" } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
} elseif { $view in {model parasitics} } {
  foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
  }
}

read_db $::env(ODB_FILE)

switch $view {
  parasitics {
    # The kit's extraction rules hold a single process corner, so every corner is extracted with model 0
    # and the corners differ only in their cell libraries.
    define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_SPEF)
  }

  abstract {
    # M8 and M9 carry the grid alone, and their straps are the supply pins that the bumps feed. Each M8
    # strap joins its net's pin, and the wires and vias that end on M8 or M9 are taken out of the session's
    # copy, so that the two layers hold supply pins and no obstruction, while M1 to M7 are blocked over the die.
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set pin_layers [list [$tech findLayer M8] [$tech findLayer M9]]
    set added 0
    set removed 0
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} } {
        continue
      }
      set bterm [lindex [$net getBTerms] 0]
      if { $bterm eq "" } {
        utl::error FLW 965 "Supply net [$net getName] has no port."
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] } {
            set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
            set layer [$via getTopLayer]
          } else {
            set layer [$box getTechLayer]
          }
          if { $layer ni $pin_layers } {
            continue
          }
          if { ![$box isVia] && [$layer getName] eq "M8" } {
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr added
          }
          odb::dbSBox_destroy $box
          incr removed
        }
      }
      $bpin setPlacementStatus FIRM
    }
    utl::info FLW 962 "$added M8 straps join the supply pins, and $removed supply shapes on M8 and M9 are left out of the obstructions."
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }

  default {
    # constraints of one mode, as sign-off reads them after the tree
    read_spef $::env(SPEF_FILE)
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    set ::clock_tree_built 1
    if { $view eq "constraints" } {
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

    if { $view eq "model" } {
      write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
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
    }
  }
}
