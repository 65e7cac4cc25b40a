# ECO on the routed tile: leakage, hold and slew

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set eco_start [clock seconds]

# Per-corner parasitics
# With QDEC_ECO_SPEF_DIR, the ECO reads a sign-off run's extraction of each corner, and judges
# by the figures that sign-off reads. Those files name flat cells with plain slashes and '|' as
# divider, so the database's escaped slashes are renamed first, as in the top's ECO. Without
# it, the base run's final report extracted the routed tile once, and every corner reads that
# file on its own, because a single read_spef left the fast corner's hold a few ps off.
if {[info exists ::env(QDEC_ECO_SPEF_DIR)]} {
  set renamed 0
  foreach one [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$one getName] / plain]} {
      $one rename $plain
      incr renamed
    }
  }
  utl::info FLW 84 "$renamed names with escaped slashes renamed"
}
foreach corner $::env(CORNERS) {
  if {[info exists ::env(QDEC_ECO_SPEF_DIR)]} {
    set file $::env(QDEC_ECO_SPEF_DIR)/[dict get {slow SS typ TT fast FF} $corner].spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef -corner $corner $file
    sta::set_path_divider /
  } else {
    read_spef -corner $corner $::env(QDEC_ECO_BASE)/6_final.spef
  }
}

# Port budgets from the routed tree
set ::clock_tree_built 1
source $::env(QDEC_TILE_SDC)
set_propagated_clock [all_clocks]

proc leaf_cells {} {
  lmap cell [get_cells -hierarchical -filter "is_hierarchical==0" *] {
    list $cell [sta::sta_to_db_inst $cell]
  }
}

proc worst_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
  format %.2f [sta::time_sta_ui [$path slack]]
}

proc slew_misses {corner} {
  set report $::env(OBJECTS_DIR)/eco_slew_$corner.rpt
  report_check_types -scenes $corner -max_slew -violators > $report
  set misses 0
  foreach line [split [exec cat $report] \n] {
    if {[string match *VIOLATED* $line]} {
      incr misses
    }
  }
  return $misses
}

# Slack, slew, leakage and Vt mix at one point of the ECO
proc report_eco {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 60 "$label: $corner setup [worst_slack $corner max] ps, hold [worst_slack $corner min] ps, [slew_misses $corner] slew misses"
  }

  set typical [sta::find_scene typ]
  set leakage [dict create L 0.0 SL 0.0 macro 0.0 other 0.0]
  set count [dict create L 0 SL 0 other 0]
  set area [dict create L 0.0 SL 0.0 other 0.0]
  foreach leaf [leaf_cells] {
    lassign $leaf sta_inst inst
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set leakage macro [expr {[dict get $leakage macro] + [lindex [sta::instance_power $sta_inst $typical] 2]}]
      continue
    }
    if {[is_physical_only_master $master] || [$sta_inst liberty_cell] eq "NULL"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex [sta::instance_power $sta_inst $typical] 2]}]
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [$master getWidth] * [$master getHeight]}]
  }
  set cells [expr {[dict get $count L] + [dict get $count SL] + [dict get $count other]}]
  set cell_area [expr {[dict get $area L] + [dict get $area SL] + [dict get $area other]}]
  set cell_leakage [expr {[dict get $leakage L] + [dict get $leakage SL] + [dict get $leakage other]}]
  utl::info FLW 61 [format "%s: leakage at typ %.2f uW in cells (LVT %.2f, SLVT %.2f), %.2f uW in SRAMs" \
    $label [expr {$cell_leakage * 1e6}] [expr {[dict get $leakage L] * 1e6}] \
    [expr {[dict get $leakage SL] * 1e6}] [expr {[dict get $leakage macro] * 1e6}]]
  utl::info FLW 62 [format "%s: %d SLVT cells of %d (%.1f%%), %.1f%% of cell area" \
    $label [dict get $count SL] $cells [expr {100.0 * [dict get $count SL] / $cells}] \
    [expr {100.0 * [dict get $area SL] / $cell_area}]]
}

report_eco before

# Leakage
# Every SLVT cell off the clock tree whose worst setup slack stays above the margin takes
# its LVT twin, which has the same footprint and pins, so its wires stay as they are. Paths
# that then fall below the margin get their cells back one batch at a time. QDEC_ECO_VT_SWAP=0
# leaves every cell's threshold as routed.
set vt_margin $::env(QDEC_ECO_VT_MARGIN)
set candidates {}
set vt_swap [expr {![info exists ::env(QDEC_ECO_VT_SWAP)] || $::env(QDEC_ECO_VT_SWAP)}]
foreach leaf [leaf_cells] {
  lassign $leaf sta_inst inst
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin_name]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock || [$inst isDoNotTouch] || [is_physical_only_master [$inst getMaster]]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    continue
  }
  set slack inf
  foreach pin [get_pins -of $sta_inst -filter "direction==output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$vt_swap && $slack > $vt_margin} {
    lappend candidates [list $inst [$inst getMaster] $twin]
  }
}

set swapped [dict create]
foreach candidate $candidates {
  lassign $candidate inst slvt lvt
  $inst swapMaster $lvt
  dict set swapped [$inst getName] [list $inst $slvt]
}
utl::info FLW 63 "$vt_margin ps margin: [dict size $swapped] SLVT cells swapped for LVT"

set reverted 0
while {1} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $vt_margin]
  set round 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst slvt
        $inst swapMaster $slvt
        dict unset swapped $name
        incr round
      }
    }
  }
  if {!$round} {
    break
  }
  incr reverted $round
}
utl::info FLW 64 "$reverted cells back to SLVT, [dict size $swapped] stay LVT"

report_eco "after Vt swap"

# Hold and slew repair
# Fillers come out for the new buffers, and global routing follows every net that the
# repair touches from here on.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

repair_design -slew_margin $::env(QDEC_ECO_SLEW_MARGIN) -cap_margin $::env(QDEC_ECO_SLEW_MARGIN)

# Hold buffers come from LVT, which leaks less and is slow enough for the purpose.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(QDEC_ECO_HOLD_MARGIN)
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -skip_pin_swap
}

# Legalisation of new and resized cells only
# Every other cell is locked while the placer runs, so the routed cells stay where they are.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [lindex [dict get $placed_before $name] 0] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 65 "[llength $changed] new or resized cells to legalise"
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
utl::info FLW 66 "[dict size $touched] nets to route again"
global_route -end_incremental

# Detailed route, as in the flow's own stage
# The router sweeps the whole die twice even for a few nets (27 minutes on four threads with
# none), so it runs only when a net has lost its wires. A Vt swap alone leaves every wire valid.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 67 "nets left unrouted after the ECO's detailed route"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack, slew and leakage on the ECO's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
report_eco after
utl::info FLW 68 "ECO took [expr {([clock seconds] - $eco_start) / 60}] minutes"
