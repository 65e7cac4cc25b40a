# Timing repair after the clock tree, with port budgets against the built tree

# The SDC counts port delays from the mean clock arrival at the registers, which is only known
# once the tree exists, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(QDEC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source $::env(TOP_FLOW_DIR)/port_skew.tcl

# Setup first, then hold by buffers at the loads (hold_fix.tcl). On the tree of top-route-7,
# 2,560 endpoints were under a 10 ps margin at FF, and one round gave them 5,401 buffers and left
# three (hold-fix-test). Hold from the tiles' outputs into the spine stations read 20 to 35 ps
# worse on global-route parasitics than on placement's, and grt_repair.tcl takes that drift.
repair_timing_helper -setup
source $::env(TOP_FLOW_DIR)/hold_fix.tcl
set boundary [boundary_ends $::env(QDEC_BOUNDARY_HOLD) [expr {10.0 + $::env(QDEC_BOUNDARY_HOLD)}]]
hold_fix cts_hold 10 3 -placement 30.0 "" 0.0 $boundary
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
