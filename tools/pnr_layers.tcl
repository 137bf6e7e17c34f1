source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates take the extraction rules, so that the clock tree's repair and the
# one after global routing see the skew that extraction will. Without them the
# global routes put up to 10 ps of skew between the tree's branches that the
# routed layout does not have.
set_extraction_rules_file $::env(RCX_RULES)

# The router's hold repair keeps slack in reserve by default, and after global
# routing padded some 1,900 endpoints that met the margin already. Every repair
# of the flow mends only the endpoints that miss the margin.
if { [info procs ::repair_timing_helper] ne "" && [info procs ::repair_timing_helper_flow] eq "" } {
  rename ::repair_timing_helper ::repair_timing_helper_flow
  proc ::repair_timing_helper { args } {
    ::repair_timing_helper_flow -hold_missed_only {*}$args
  }
}
