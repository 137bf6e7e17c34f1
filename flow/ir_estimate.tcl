# Static drop of the placed design fed at its bumps. The SRAMs count at the
# specification's figures, the cells at their own estimate, at the supply
# voltage of the typical corner, which sign-off's power check uses.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the platform gives M8 and M9 no resistance; these are sign-off's 0.4 ohm a square
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# SRAMs at one access a cycle
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 4.0e-3 -corner slow }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 -corner slow }
  }
}
report_power -corner slow

# one source per bump, 16 um square
set volts 0.70
file mkdir $::env(IR_DIR)
set bumps [open $::env(BUMP_FILE)]
set sources [dict create VDD {} VSS {}]
foreach line [split [read $bumps] \n] {
  if { [regexp {^bump[^,]*,(VDD|VSS),([0-9.]+),([0-9.]+),([0-9.]+)} $line -> net x y pad] } {
    dict lappend sources $net "$x, $y, $pad, [expr { $net eq "VDD" ? $volts : 0.0 }]"
  }
}
close $bumps
foreach net {VDD VSS} {
  set file [open $::env(IR_DIR)/$net.vsrc w]
  puts $file [join [dict get $sources $net] \n]
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? $volts : 0.0 }] -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $::env(IR_DIR)/$net.vsrc \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv -enable_em -em_outfile $::env(IR_DIR)/$net.current.csv
}
