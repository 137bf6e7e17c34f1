proc read_text { path } {
  if { ![file readable $path] } {
    utl::error FLW 976 "$path is missing."
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Worst drop among the instance pins of a voltage file, as {drop instance layer x y pins average}.
proc worst_drop { file net supply } {
  set worst {}
  set total 0.0
  set pins 0
  foreach line [lrange [split [read_text $file] \n] 1 end] {
    lassign [split $line ,] instance terminal layer x y volts
    if { ![string is double -strict $volts] } {
      continue
    }
    set drop [expr { $net eq "VDD" ? $supply - $volts : $volts }]
    set total [expr { $total + $drop }]
    incr pins
    if { $worst eq "" || $drop > [lindex $worst 0] } {
      set worst [list $drop $instance $layer $x $y]
    }
  }
  if { $pins == 0 } {
    utl::error FLW 977 "$file holds no pin voltages."
  }
  return [list {*}$worst $pins [expr { $total / $pins }]]
}

# The typical corner is the one at which sign-off judges power and drop. The fast corner's higher
# supply and leakage draw more current, so it is run as a sensitivity against its own supply.
foreach file $::env(IR_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# peak workload: the full-rate window of the testbench's drain, simulated on the routed netlist
set simulation [read_text $::env(SIM_LOG)]
if { ![regexp -line {^BENCH PASS} $simulation]
     || ![regexp -line {^FIGURE window_start_ns ([0-9]+)} $simulation -> window_start]
     || ![regexp -line {^FIGURE window_end_ns ([0-9]+)} $simulation -> window_end]
     || ![regexp -line {^FIGURE line_rate ([0-9.]+)} $simulation -> line_rate] } {
  utl::error FLW 978 "$::env(SIM_LOG) holds no passing workload run with its window."
}
set stream [open $::env(VCD_FILE)]
set header [read $stream 4096]
close $stream
if { ![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)} $header -> step unit] } {
  utl::error FLW 979 "$::env(VCD_FILE) gives no time scale."
}
set steps_per_ns [expr { 1e-9 / ($step * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]) }]
read_vcd -scope $::env(VCD_SCOPE) -begin_time [expr { round($window_start * $steps_per_ns) }] \
  -end_time [expr { round($window_end * $steps_per_ns) }] $::env(VCD_FILE)
report_power

# Each SRAM counts as the specification counts it at one access a cycle, or at its Liberty figure where
# that is higher, as sign-off does. Every other instance keeps the power of its own activity.
set scale $::env(IR_SCALE)
set sram_watts {fakeram_256x128 4.0e-3 fakeram_256x64 2.5e-3}
set block [ord::get_db_block]
set cell_power 0.0
set sram_liberty 0.0
set sram_counted 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  if { [dict exists $sram_watts $master] } {
    set sram_liberty [expr { $sram_liberty + $watts }]
    set watts [expr { max($watts, [dict get $sram_watts $master]) }]
    set sram_counted [expr { $sram_counted + $watts }]
  } else {
    set cell_power [expr { $cell_power + $watts }]
  }
  if { $watts > 0 } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $scale * $watts }]
  }
}
set workload [expr { $cell_power + $sram_counted }]

# The kit's technology gives the grid no resistance, so every layer and cut takes the sheet and via
# resistance that sign-off applies to ASAP7, in ohms a square and ohms a cut.
set tech [ord::get_db_tech]
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# one source a bump, its pad square, at the corner's supply
set supply $::env(IR_SUPPLY)
set sources [dict create VDD {} VSS {}]
foreach line [split [read_text $::env(BUMP_FILE)] \n] {
  if { [regexp {^[^#,]+,(VDD|VSS),([0-9.]+),([0-9.]+),([0-9.]+)} $line -> net x y pad] } {
    dict lappend sources $net "$x, $y, $pad, [expr { $net eq "VDD" ? $supply : 0.0 }]"
  }
}
file mkdir $::env(IR_DIR)
set results [dict create]
foreach net {VDD VSS} {
  if { [llength [dict get $sources $net]] == 0 } {
    utl::error FLW 986 "$::env(BUMP_FILE) holds no $net bump."
  }
  set stream [open $::env(IR_DIR)/$net.vsrc w]
  puts $stream [join [dict get $sources $net] \n]
  close $stream
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? $supply : 0.0 }]
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.vsrc -voltage_file $::env(IR_DIR)/$net.voltage.csv \
    -enable_em -em_outfile $::env(IR_DIR)/$net.current.csv
  dict set results $net [worst_drop $::env(IR_DIR)/$net.voltage.csv $net $supply]
}

# Drop by layer: the worst drop is found again with the layers taken out of the resistance from the top
# down, and each group is given the part that the drop falls by when its own layers join them.
set groups {
  "bump feed and M9" {M9}
  "M8" {M8 V8}
  "V7 to V5, M7 to M5" {V7 M7 V6 M6 V5 M5}
  "V4 to V1, M4 to M1" {V4 M4 V3 M3 V2 M2 V1 M1}
}
set shares [dict create]
foreach net {VDD VSS} {
  set before [lindex [dict get $results $net] 0]
  set shorted {}
  foreach {group layers} $groups {
    lappend shorted {*}$layers
    foreach layer $shorted {
      [$tech findLayer $layer] setResistance [expr { 1e-6 * [dict get $resistances $layer] }]
    }
    analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.vsrc -voltage_file $::env(IR_DIR)/$net.layers.csv
    set after [lindex [worst_drop $::env(IR_DIR)/$net.layers.csv $net $supply] 0]
    dict set shares $net $group [expr { $before - $after }]
    set before $after
  }
  dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  file delete $::env(IR_DIR)/$net.layers.csv
}

# report
set lines {}
lappend lines [format "Static IR drop of %s at %.2f times the peak workload, fed at %d bumps" \
  [file tail $::env(ODB_FILE)] $scale [expr { [llength [dict get $sources VDD]] + [llength [dict get $sources VSS]] }]]
set die [$block getDieArea]
lappend lines [format "Die %.2f x %.2f um, supply straps on M8 and M9" \
  [expr { double([$die dx]) / [$block getDefUnits] }] [expr { double([$die dy]) / [$block getDefUnits] }]]
lappend lines [format "Workload: %s, line rate %s, %d to %d ns; %s corner, cells' power and drop at %.2f V" \
  [file tail $::env(VCD_FILE)] $line_rate $window_start $window_end $::env(IR_CORNER) $supply]
lappend lines [format "Power: cells %.1f mW, SRAMs %.1f mW as counted (%.1f mW by their Liberty), workload %.1f mW, analysed %.1f mW" \
  [expr { 1e3 * $cell_power }] [expr { 1e3 * $sram_counted }] [expr { 1e3 * $sram_liberty }] [expr { 1e3 * $workload }] \
  [expr { 1e3 * $scale * $workload }]]
foreach net {VDD VSS} {
  lassign [dict get $results $net] drop instance layer x y pins average
  lappend lines [format "%s worst drop %.2f mV (%.2f%% of %.2f V, limit 3%%) at (%.2f, %.2f) um, %s of %s; mean %.2f mV over %d pins" \
    $net [expr { 1e3 * $drop }] [expr { 100 * $drop / $supply }] $supply $x $y $layer $instance [expr { 1e3 * $average }] $pins]
}
foreach net {VDD VSS} {
  lappend lines "$net drop by layer, top down: [join [lmap {group share} [dict get $shares $net] { format "%s %.2f mV" $group [expr { 1e3 * $share }] }] {, }]"
}
lappend lines "Estimates: the SRAM power and the paths through the SRAMs rest on their typical-only Liberty and the specification's SRAM figures."
set stream [open $::env(IR_DIR)/ir_report.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

set failed 0
foreach net {VDD VSS} {
  if { 100 * [lindex [dict get $results $net] 0] / $supply > 3.0 } {
    incr failed
  }
}
if { $failed } {
  utl::error FLW 987 "The static drop exceeds 3% on $failed rails."
}
