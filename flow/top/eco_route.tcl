# Detailed route of the top ECO, fill and the ECO's own slack, from the repaired and globally
# routed database that flow/top/eco.tcl writes

source $::env(SCRIPTS_DIR)/load.tcl
# QDEC_ECO_ROUTE_RESUME=1 starts from the database that an earlier run of this route wrote with
# its markers (6_0_eco_route_markers.odb) and that run's marker report, and goes on with the
# marker repair below.
set resume [expr {[info exists ::env(QDEC_ECO_ROUTE_RESUME)] && $::env(QDEC_ECO_ROUTE_RESUME)}]
if {$resume} {
  load_design 6_0_eco_route_markers.odb 6_0_eco_grt.sdc
} else {
  load_design 6_0_eco_grt.odb 6_0_eco_grt.sdc
}
set block [ord::get_db_block]
set route_start [clock seconds]
source $::env(TOP_FLOW_DIR)/eco_report.tcl

# Wires of the net on a pin go, so that the router routes that net anew and takes its pins'
# access points from the start.
proc route_anew {pin label} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 87 "no instance for the pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 90 "the pin $pin has no net"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 88 "$label: [$net getName] routed anew for the pin $pin"
}

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch. top-eco-5 (4 threads) and top-eco-6 (8 threads) both stopped so at the start of the
# route's third pass, after about 50 minutes, on the SE pin of
# u_front/u_syndrome_dist/word_row[1]: the router kept none of its work on the retry. Pins that
# earlier runs named (QDEC_ECO_REROUTE_FILE, one a line, '#' starts a comment) have their nets
# routed anew from the first pass.
set handle [open $::env(QDEC_ECO_REROUTE_FILE)]
foreach line [expr {$resume ? {} : [split [read $handle] \n]}] {
  set pin [string trim [regsub {#.*} $line ""]]
  if {$pin ne ""} {
    route_anew $pin "named by an earlier run"
  }
}
close $handle

# Scan nets
# Every stop above fell on an SE or SI pin of a scan flip-flop, on a net that the ECO did not
# touch, once the router began to rip up such nets in its third pass (top-eco-7 on
# g_spine[4].u_config_pipe/out_data[42]/SE, top-eco-8 on the SI pins of
# g_spine[5].u_station/config_rsp_data[4] and u_sequencer/tile_odd[16]). A net routed anew from
# the first pass has had none of its pins stop the route, so every net on an SE or SI pin is
# routed anew. A later round with few changes can leave them (QDEC_ECO_ROUTE_SCAN_NETS=0), since
# its route rips up few nets.
set scan_nets [dict create]
foreach inst [expr {$::env(QDEC_ECO_ROUTE_SCAN_NETS) && !$resume ? [$block getInsts] : {}}] {
  foreach pin_name {SE SI} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set scan_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name net} $scan_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 92 "[dict size $scan_nets] nets on scan enable and scan input pins routed anew"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# A pin that this route still finds without access point has its net's wires taken off, and the
# route runs again, up to three times; the log names the pins.
set route_log $::env(LOG_DIR)/6_0_eco_route.log
for {set attempt 1} {!$resume} {incr attempt} {
  file delete -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args} message]} {
    break
  }
  set pins {}
  if {[file exists $route_log]} {
    set handle [open $route_log]
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
      dict set pins $pin 1
    }
    close $handle
  }
  if {$attempt >= 3 || [dict size $pins] == 0} {
    utl::error FLW 86 "detailed route failed ($message) on attempt $attempt"
  }
  foreach pin [dict keys $pins] {
    route_anew $pin "attempt $attempt"
  }
}
if {![design_is_routed]} {
  utl::error FLW 82 "nets left unrouted after the ECO's detailed route"
}
# The route's markers: top-eco4-1 ended its 64 passes with 161 and went on to its GDS. The
# database is written for a look and for a resumed run.
proc marker_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  return [list [regexp -all -line {^violation type:} $text] [dict keys $nets]]
}
lassign [marker_nets $::env(REPORTS_DIR)/6_0_eco_drc.rpt] markers nets
# Markers that the 64 passes leave are repaired by routing their nets anew, alone, in another
# detailed route on the routed database, in a new session (QDEC_ECO_ROUTE_RESUME=1, which
# make top-eco-route runs up to twice after a route that ends with markers). rebuild-eco1-2 left
# two, an M6 spacing and end-of-line spacing between the hold buffer net cts_hold_net_635218589
# and tile 7's obstruction, at the 0.463 um strip that the tile's abstract leaves free inside
# its west edge; the router had taken that strip while it routed 13,000 nets at once, and did
# not leave it in 60 passes. A second detailed_route in the same session does not serve: in
# rebuild-eco1-4 two such repairs after the route, with the net's wires destroyed, each ended
# with the same two markers at the same place, while the repair in a new session on the saved
# database (rebuild-eco1-3) ended with none. A route that ends with markers writes its database
# with them and fails (FLW-0108); a marker without a net, or any left after a repair, fails the
# stage too.
if {$markers > 0 && !$resume} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route_markers.odb
  utl::error FLW 108 "$markers markers after the ECO's detailed route (6_0_eco_drc.rpt); a new session routes their nets anew"
}
if {$markers > 0} {
  if {[llength $nets] == 0} {
    utl::error FLW 103 "$markers markers without a net left after the ECO's detailed route (6_0_eco_drc.rpt)"
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 104 "marker net $name not found"
    }
    if {[$net isSpecial]} {
      utl::error FLW 105 "marker on the supply net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set tag [clock seconds]
  utl::info FLW 106 "marker repair: $markers markers, [llength $nets] nets routed anew: [join $nets {, }]"
  file copy -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt $::env(REPORTS_DIR)/6_0_eco_drc_before_repair_$tag.rpt
  file delete -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 107 "nets left unrouted after the marker repair"
  }
  lassign [marker_nets $::env(REPORTS_DIR)/6_0_eco_drc.rpt] markers nets
}
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route_markers.odb
  utl::error FLW 100 "$markers markers left after the ECO's marker repair (6_0_eco_drc.rpt)"
}
utl::info FLW 101 "no markers left after the ECO's detailed route"

# Fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack on the ECO's own extraction
set ::clock_tree_built 1
read_sdc $::env(QDEC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Written and read with '|' as divider, like sign-off's files, since names hold plain slashes
sta::set_path_divider |
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
sta::set_path_divider /
report_eco after
utl::info FLW 83 "ECO route took [expr {([clock seconds] - $route_start) / 60}] minutes"
