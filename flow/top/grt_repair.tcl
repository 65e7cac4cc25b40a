# Repair on global-route parasitics, in place of the stock repair

# The stock repair runs until no endpoint is left, and on the top its hold repair spent hundreds
# of rounds on a few endpoints. Here setup repair has a bound on its rounds, hold is repaired by
# buffers at the loads (hold_fix.tcl), and what is left goes to the ECO on the routed database.
# The guides are written again at the end, since this hook runs after the stock step has
# written them.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

global_route -start_incremental
source $::env(TOP_FLOW_DIR)/clock_slew.tcl
clock_slew_fix 70 -global_routing
repair_design_helper
repair_timing_helper -setup -max_iterations 200
source $::env(TOP_FLOW_DIR)/hold_fix.tcl
set boundary [boundary_ends $::env(QDEC_BOUNDARY_HOLD) [expr {5.0 + $::env(QDEC_BOUNDARY_HOLD)}]]
hold_fix grt_hold 5 3 -global_routing 30.0 "" 0.0 $boundary
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
write_guides $::env(RESULTS_DIR)/route.guide
