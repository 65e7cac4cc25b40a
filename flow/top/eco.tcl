# ECO on the routed top: clock slew, slew and hold on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set eco_start [clock seconds]

# Per-corner parasitics from sign-off's extraction
# The flow's own extraction read hold at FF 51 ps worse than sign-off's on top-route-7 (-100.9
# against -50.1 ps), so the ECO judges by the sign-off run's files when they are given.
foreach {corner name} {slow SS fast FF} {
  if {[info exists ::env(QDEC_ECO_SPEF_DIR)]} {
    read_spef -corner $corner $::env(QDEC_ECO_SPEF_DIR)/$name.spef
  } else {
    read_spef -corner $corner $::env(QDEC_ECO_BASE)/6_final.spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(QDEC_SDC)
set_propagated_clock [all_clocks]

proc report_eco {label} {
  utl::info FLW 80 [format "%s: setup %.1f ps, hold %.1f ps, %d hold and %d setup endpoints missing" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min] [sta::endpoint_violation_count max]]
}
report_eco before

# Repairs
# The extracted parasitics stay loaded, so the repairs estimate none: a new net at a load pin is
# short, and the rest keep their extracted values.
# Fillers come out for the new buffers, and global routing follows every net touched from here.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

source $::env(TOP_FLOW_DIR)/clock_slew.tcl
clock_slew_fix 70 ""
repair_design -slew_margin $::env(QDEC_ECO_SLEW_MARGIN) -cap_margin $::env(QDEC_ECO_SLEW_MARGIN)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -skip_pin_swap -max_iterations 200
}
source $::env(TOP_FLOW_DIR)/hold_fix.tcl
hold_fix eco_hold $::env(QDEC_ECO_HOLD_MARGIN) 3 ""
report_eco "after repair, before routing"

# Legalisation of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [lindex [dict get $placed_before $name] 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell go, and those nets are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    lassign [dict get $placed_before $name] master location
    if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 81 "[dict size $touched] nets to route again"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 82 "nets left unrouted after the ECO's detailed route"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack on the ECO's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
report_eco after
utl::info FLW 83 "ECO took [expr {([clock seconds] - $eco_start) / 60}] minutes"
