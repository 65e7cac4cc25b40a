# Buffers beside register clock pins with slow slews

# A few gated groups have sinks tens of microns apart on one leaf net (the activity monitor's
# wake flags, one beside each tile, 95 um apart), which the tree builder leaves as one cluster.
# Their clock slew reached 174 ps at TT in so-top-6, where the limit is 60 ps. Each register
# clock pin over the target at the slow corner gets a buffer of its own beside it.
# prefix starts the new buffers' names (the ECO gives its own, since the earlier ones stay).
proc clock_slew_fix {target parasitics {prefix clock_slew}} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $target} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set location [$inst getLocation]
    set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  }
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  utl::info FLW 71 [format "clock slew: %d register clock pins over %.0f ps given a buffer, worst now %.1f ps" $count $target $worst]
}
