# Hold before the tree is judged on ideal clocks, which the tree replaces, and
# the SRAMs' 50 ps then cost some 640 buffers that their planned clock taps do
# not need. The placement repair's hold buffers are taken out again, and hold
# is repaired once the tree stands.
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } {
    lappend hold_buffers [$inst getName]
  }
}
if { $hold_buffers ne "" } {
  remove_buffers {*}$hold_buffers
}
utl::info FLW 953 "[llength $hold_buffers] hold buffers of the placement repair removed."

# repair buffers into the register block
source $::env(DESIGN_DIR)/region_buffers.tcl
detailed_placement
estimate_parasitics -placement

# grid, macros and placement
source $::env(DESIGN_DIR)/grid_check.tcl
source $::env(DESIGN_DIR)/line_buffer.tcl
check_macros [ord::get_db_block]

set violations [check_placement -verbose]
if { $violations ne "" && $violations != 0 } {
  utl::error FLW 951 "check_placement found $violations faults."
}

# every endpoint constrained
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [utl::redirectStringEnd]
puts $report
if { [regexp {Warning: There (is|are) } $report] } {
  utl::error FLW 952 "The constraints leave paths untimed; see check_setup above."
}

# placed timing for the log
report_worst_slack -max
report_tns -max
report_worst_slack -min
