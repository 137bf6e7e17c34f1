# timing and clocks on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  report_clock_skew -corner $corner -hold
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
