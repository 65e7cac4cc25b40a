# ECO on the routed top: clock slew, slew and hold on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set eco_start [clock seconds]
# New cells are named after the variant (eco, eco2, ...), so that a later round adds its own.
set ::eco_tag $::env(FLOW_VARIANT)

# Names and the parasitics' divider
# Sign-off's extraction names instances and nets as its export reads the database: slashes that
# the tree builder escaped under kept modules (414 names on top-route-7) are plain, and the
# file's hierarchy divider is '|', so a slash inside a name is part of it. The ECO renames the
# same way and reads those files with that divider, as sign-off's timing does. Read with '/',
# 1,000-odd pins and nets of the file were not found (STA-1648, STA-1650), as in the flow's own
# final report of top-route-7, whose parasitics have '/' as divider and names with plain slashes.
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

# Per-corner parasitics from sign-off's extraction
# The flow's own final report read hold at FF 51 ps worse than sign-off's on top-route-7 (-100.9
# against -50.1 ps), with part of its parasitics not found, so the ECO judges by the sign-off
# run's files when they are given.
foreach {corner name} {slow SS fast FF} {
  if {[info exists ::env(QDEC_ECO_SPEF_DIR)]} {
    set file $::env(QDEC_ECO_SPEF_DIR)/$name.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef -corner $corner $file
    sta::set_path_divider /
  } else {
    read_spef -corner $corner $::env(QDEC_ECO_BASE)/6_final.spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(QDEC_SDC)
set_propagated_clock [all_clocks]

source $::env(TOP_FLOW_DIR)/eco_report.tcl
report_eco before

# Flat timing's hold endpoints
# QDEC_ECO_FLAT_HOLD names the hold lists of a flat timing run on this round's database and the
# same extraction, one for each corner (scripts/flat_timing.tcl: 'pin slack' in ps); an
# endpoint in both keeps its lower flat slack. Flat, with the
# tiles' netlists and parasitics in place of their timing views, the tiles' port registers
# launch earlier and the SDC's port budgets meet a lower mean clock arrival, so hold reads less
# there: on the third round, -8.0 ps at FF where sign-off read +3.2 ps (flat-11, so-top-12).
# Each listed endpoint's offset, this reading's slack less the flat one, is read here before any
# repair and is added to its hold target below. An endpoint of the list that this level does
# not have (a register inside a tile) is named in the log and left to the flat check.
set flat_extra [dict create]
if {[info exists ::env(QDEC_ECO_FLAT_HOLD)] && $::env(QDEC_ECO_FLAT_HOLD) ne ""} {
  set listed [dict create]
  foreach list_file $::env(QDEC_ECO_FLAT_HOLD) {
    set handle [open $list_file]
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9]+\.?[0-9]*)$} $line -> name flat_slack]} {
        close $handle
        error "unparsed line in $list_file: $line"
      }
      set name [string map {\\ ""} $name]
      if {![dict exists $listed $name] || $flat_slack < [dict get $listed $name]} {
        dict set listed $name $flat_slack
      }
    }
    close $handle
  }
  set read_slack [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set read_slack [string map {\\ ""} [get_full_name [get_property $path endpoint]]] [get_property $path slack]
  }
  set absent {}
  dict for {name flat_slack} $listed {
    if {![dict exists $read_slack $name]} {
      lappend absent $name
      continue
    }
    set offset [expr {[dict get $read_slack $name] - $flat_slack}]
    if {$offset > 0} {
      dict set flat_extra $name $offset
    }
  }
  set largest 0.0
  foreach offset [dict values $flat_extra] {
    set largest [expr {max($largest, $offset)}]
  }
  utl::info FLW 90 [format "flat hold list: %d endpoints, %d read here with more slack (offset up to %.1f ps), %d not endpoints under 100 ps at this level" \
    [dict size $listed] [dict size $flat_extra] $largest [llength $absent]]
  foreach name [lrange $absent 0 19] {
    utl::warn FLW 98 "flat hold endpoint $name ([dict get $listed $name] ps) is not an endpoint under 100 ps here"
  }
}

# Flat timing's setup endpoints (flow/top/flat_setup.tcl): output ports that flat timing reads
# worse than this level get their offset and 5 ps more on their output delay for the setup
# repair alone. The sign-off flow gives the list to the third and fourth rounds.
set flat_setup_ports [dict create]
if {[info exists ::env(QDEC_ECO_FLAT_SETUP)] && $::env(QDEC_ECO_FLAT_SETUP) ne ""} {
  source $::env(TOP_FLOW_DIR)/flat_setup.tcl
  set flat_setup_ports [flat_setup_read $::env(QDEC_ECO_FLAT_SETUP) $::env(RESULTS_DIR)/6_0_eco_flat_setup.sdc]
}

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
# 55 ps at SS: the limit is 60 ps at TT, and so-top-7 found 8 pins up to 64.2 ps there after the
# route's own fix at 70 ps on global-route parasitics. These slews are set by the wire more than
# by the driver, so they are nearly as slow at TT as at SS: on sign-off's extraction only 3 pins
# were over 65 ps at SS (top-eco-2, first start).
clock_slew_fix 55 "" ${::eco_tag}_clock_slew
# Port registers more than 15 ps ahead of the core clock's mean get delay buffers at their clock
# pins (so-top-7: u_front/syn_kind[1] 60.4 ps ahead at SS, against 50 ps).
set ::port_skew_parasitics ""
set ::port_skew_prefix ${::eco_tag}_port_skew
source $::env(TOP_FLOW_DIR)/port_skew.tcl

# Tie cells beside their loads
# Synthesis gives one tie cell to each constant, and on top-route-7 the sequencer's ties for
# seq_arg[15:12] each drive the eight spine stations across the die: 120 fF of wire, 1.32 ns of
# slew at SS (so-top-8). repair_design leaves constant nets alone, so every load more than 10 um
# from its tie cell gets a tie cell of its own beside it.
set tie_index 0
set ::eco_split_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$output getBBox]
    set tie_x [$box xCenter]
    set tie_y [$box yCenter]
    foreach load [$net getITerms] {
      if {$load eq $output || ![$load isInputSignal]} {
        continue
      }
      set box [$load getBBox]
      set load_x [$box xCenter]
      set load_y [$box yCenter]
      if {abs($load_x - $tie_x) + abs($load_y - $tie_y) <= [ord::microns_to_dbu 10]} {
        continue
      }
      incr tie_index
      set tie [odb::dbInst_create $block $master ${::eco_tag}_tie_$tie_index]
      $tie setLocation [$box xMin] [$box yMin]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${::eco_tag}_tie_net_$tie_index]
      $load disconnect
      $load connect $tie_net
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      dict set ::eco_split_nets [$net getName] $net
    }
  }
}
# A tie cell left without loads goes, with its net.
set ties_removed 0
dict for {name net} $::eco_split_nets {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    dict unset ::eco_split_nets $name
    incr ties_removed
  }
}
utl::info FLW 91 "$tie_index tie cells placed beside their loads, $ties_removed left without loads removed"

# Tile clock pins and resistive tile outputs, from flat timing and the tile's parasitics
# QDEC_ECO_FLAT_SKEW names the port-skew report of a flat slow session on the round before
# (flow/top/tile_clock.tcl), and QDEC_ECO_TILE_PIN_BUFFERS the tile output ports whose net inside
# the tile is resistive (scripts/tile_resistive_ports.py, flow/top/tile_pin_buffers.tcl). The
# sign-off flow gives both to the third round.
if {[info exists ::env(QDEC_ECO_FLAT_SKEW)] && $::env(QDEC_ECO_FLAT_SKEW) ne ""} {
  source $::env(TOP_FLOW_DIR)/tile_clock.tcl
  utl::info FLW 120 "tile clock pins: [tile_clock_align $::env(QDEC_ECO_FLAT_SKEW) ${::eco_tag}_tile_clock] delay buffers"
}
if {[info exists ::env(QDEC_ECO_TILE_PIN_BUFFERS)] && $::env(QDEC_ECO_TILE_PIN_BUFFERS) ne ""} {
  source $::env(TOP_FLOW_DIR)/tile_pin_buffers.tcl
  utl::info FLW 121 "tile output pins: [tile_pin_buffers $::env(QDEC_ECO_TILE_PIN_BUFFERS) ${::eco_tag}_tile_pin] buffers"
}

repair_design -slew_margin $::env(QDEC_ECO_SLEW_MARGIN) -cap_margin $::env(QDEC_ECO_SLEW_MARGIN)
# What repair_design leaves, on the extracted parasitics (slew_upsize.tcl): 320 ps at SS, less the
# slew margin.
source $::env(TOP_FLOW_DIR)/slew_upsize.tcl
slew_upsize [expr {320.0 * (100 - $::env(QDEC_ECO_SLEW_MARGIN)) / 100.0}]

# Clock gates whose enable misses setup
# A gate sits above its own registers in the tree, so its clock pin comes early: on top-route-7 the
# activity monitor's gate is clocked 222 ps ahead of the spine stations whose valid flags its
# enable ORs across the die, and missed setup by 25.8 ps (so-top-7), which repair_timing could not
# mend (top-eco-3, first start: -23.7 ps left). A gate whose enable comes from a cell more than
# 20 um away first gets a copy of that cell, and of the one before it, beside it
# (flow/top/gate_enable.tcl), since delay buffers move its registers too. The copy's new nets
# have no wires in this reading, so a gate still under 15 ps after its copy, or one without,
# gets delay buffers at its clock pin for the miss and 5 ps more (15 ps more after a copy); its
# registers move with it, and the repairs below see the new skew.
source $::env(TOP_FLOW_DIR)/gate_enable.tcl
set gate_index 0
set ends {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint] [get_property $path slack]
}
foreach {pin slack} $ends {
  if {[get_property $pin lib_pin_name] ne "ENA"} {
    continue
  }
  set gate [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $gate]]]
  set location [$inst getLocation]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  set target 5.0
  if {[copy_enable $inst ${::eco_tag}_enable_[incr gate_index]]} {
    set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set target 20.0
  }
  set count [expr {$slack >= $target - 5.0 ? 0 : int(ceil(($target - $slack) / 20.0))}]
  for {set i 0} {$i < $count} {incr i} {
    incr gate_index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location $location \
      -buffer_name ${::eco_tag}_gate_skew_$gate_index -net_name ${::eco_tag}_gate_skew_net_$gate_index
  }
  utl::info FLW 85 [format "%s: enable slack %.1f ps, %d delay buffers at its clock pin" \
    [get_full_name $gate] $slack $count]
}
if {[dict size $flat_setup_ports]} {
  flat_setup_apply $flat_setup_ports 1
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -skip_pin_swap -max_iterations 200
}
# What repair_timing leaves at register inputs gets useful skew (useful_skew.tcl), and the
# resizer tries again on what that leaves.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  source $::env(TOP_FLOW_DIR)/useful_skew.tcl
  useful_skew ${::eco_tag}_useful_skew 30.0
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -skip_pin_swap -max_iterations 200
  }
}
if {[dict size $flat_setup_ports]} {
  flat_setup_apply $flat_setup_ports 0
  report_checks -to [get_ports [dict keys $flat_setup_ports]] -path_delay max -corner slow -digits 1
}
# Hold buffers keep 10 ps of setup slack at SS: here the readings before repair equal sign-off's
# (top-eco-9: setup -12.2 ps, hold -29.5 ps in both), and with 30 ps the front end's syn_wake[5]
# (hold -8.1 ps, setup 40.5 ps) and two more were left without a buffer (top-eco2-1).
# A register whose clock pin this round buffered is held to 25 ps more: the leaf net that now
# drives the buffer keeps no parasitics once its load pin has changed, so the ECO reads its clock
# too early. On the second round, u_activity/wake_count[27] read +0.9 ps of hold here and
# -14.8 ps at sign-off, its buffer taking 53 ps at FF from the leaf driver (so-top-10).
# Endpoints of the flat hold list are held to the margin in flat timing (offsets above).
# Boundary endpoints get QDEC_BOUNDARY_HOLD more (hold_fix.tcl), or their flat offset if larger.
source $::env(TOP_FLOW_DIR)/hold_fix.tcl
set boundary_reach [expr {$::env(QDEC_ECO_HOLD_MARGIN) + $::env(QDEC_BOUNDARY_HOLD)}]
dict for {name extra} [boundary_ends $::env(QDEC_BOUNDARY_HOLD) $boundary_reach] {
  if {![dict exists $flat_extra $name] || [dict get $flat_extra $name] < $extra} {
    dict set flat_extra $name $extra
  }
}
hold_fix ${::eco_tag}_hold $::env(QDEC_ECO_HOLD_MARGIN) 4 "" 10.0 ${::eco_tag}_* 25.0 $flat_extra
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
# Each new cell keeps a site free on either side, so that its pins and its neighbours' stay
# reachable on M2. Without it, top-eco4-1 set its 693 hold buffers side by side among the spine
# stations' registers, and its route ended with 161 markers after 64 passes, all but a few M2
# shorts and spacing on or beside those buffers' nets.
set padded 0
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
utl::info FLW 99 "$padded new cells legalized with a site of padding on either side"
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
# The ties' old nets lost loads without a cell moving.
set touched [dict merge $touched $::eco_split_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 81 "[dict size $touched] nets to route again"
global_route -end_incremental

# The placed and globally routed ECO is saved, so that its detailed route can run again alone
# (make top-eco-route).
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
utl::info FLW 89 "ECO repairs took [expr {([clock seconds] - $eco_start) / 60}] minutes"
