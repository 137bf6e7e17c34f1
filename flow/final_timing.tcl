# The report reads its SPEF once, for one corner; each corner gets it here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  report_clock_skew -corner $corner -hold
  report_clock_latency -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
