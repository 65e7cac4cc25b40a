# Timing repair after the clock tree, with port budgets against the built tree

# The SDC counts port delays from the mean clock arrival at the registers, which is only known
# once the tree exists, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(QDEC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source $::env(TOP_FLOW_DIR)/port_skew.tcl

# The trees spread over about 130 ps at SS, and hold repair between them needs more buffers than
# the flow's default share of a fifth of the instances.
# Hold from the tiles' outputs into the spine stations read 20 to 35 ps worse at FF on global-route
# parasitics than on placement's (the stations' deep gated tree grows more than the tiles' short
# branch), so this repair takes a 30 ps margin and leaves the repair after global route little.
repair_timing_helper -max_buffer_percent 50 -hold_margin 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
