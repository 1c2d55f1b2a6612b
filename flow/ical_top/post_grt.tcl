# ============================================================================
# post_grt.tcl   Timing repair on global routes, then the route checks
# ============================================================================
# The flow's own repair at this stage also buffers every net that runs over
# a tile or an SRAM for sharper edges, which no limit asks for: at the top
# that took 17,000 buffers and overflowed the spine. Setup and hold are
# repaired here instead, on the parasitics of the global routes, and the
# moved cells are routed again. REPORTS_DIR/grt_checks.txt then holds one
# figure a line, from which the run is judged before detailed routing.

estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# Figures
set report [open $::env(REPORTS_DIR)/grt_checks.txt w]
estimate_parasitics -global_routing
puts $report [format "setup_wns_ps %.1f" [expr {min(0, [worst_slack -max])}]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "setup_worst_ps %.1f" [worst_slack -max]]
puts $report [format "hold_worst_ps %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
puts $report "fanout_violations [sta::max_fanout_violation_count]"
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $::env(REPORTS_DIR)/grt_paths.rpt
