# Useful skew at registers whose data input misses setup

# On top-eco-9 the sequencer's block_index registers missed setup by 12.2 ps at SS on a path
# from a spine station's xrs_valid across the die through the top's OR of every station's flag
# (so-top-9t), and repair_timing left -2.0 ps with no buffering move (RSZ-0075, top-eco2-1).
# Their launch register is clocked 83 ps after them, while their own outputs have over 400 ps
# of setup slack. Each register whose D input still misses setup gets delay buffers at its clock
# pin, as many as the miss and 5 ps need at about 20 ps each, when its outputs keep `keep` ps of
# setup slack beyond that delay and each of its other data inputs either has hold slack for it
# or setup room for the hold buffers that hold_fix.tcl then gives it.
proc useful_skew {prefix keep} {
  set block [ord::get_db_block]
  set step 20.0
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  set index 0
  set skewed 0
  set refused 0
  foreach {pin slack} $ends {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![string match *DF* $ref]} {
      continue
    }
    set count [expr {int(ceil((5.0 - $slack) / $step))}]
    set delay [expr {$count * $step}]
    set clock_pin ""
    set reason ""
    foreach other [get_pins -of_objects $cell] {
      set name [get_property $other lib_pin_name]
      set direction [get_property $other direction]
      if {$name eq "CLK"} {
        set clock_pin $other
      } elseif {$direction eq "output"} {
        if {[get_property $other slack_max] < $delay + $keep} {
          set reason [format "output %s has %.1f ps of setup slack" $name [get_property $other slack_max]]
        }
      } elseif {$direction eq "input" && $name ne "D"} {
        set hold [get_property $other slack_min]
        set setup [get_property $other slack_max]
        if {$hold < $delay + 5.0 && $setup < $delay + 60.0} {
          set reason [format "input %s has %.1f ps of hold and %.1f ps of setup slack" $name $hold $setup]
        }
      }
    }
    # D itself: its hold slack must stand the delay, since its setup has no room for hold buffers.
    if {[get_property $pin slack_min] < $delay + 5.0} {
      set reason [format "D has %.1f ps of hold slack" [get_property $pin slack_min]]
    }
    if {$clock_pin eq "" || $reason ne ""} {
      utl::info FLW 93 [format "%s: setup %.1f ps, no useful skew: %s" [get_full_name $cell] $slack $reason]
      incr refused
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    set location [$inst getLocation]
    set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    for {set i 0} {$i < $count} {incr i} {
      incr index
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location $location \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    }
    incr skewed
    utl::info FLW 94 [format "%s: setup %.1f ps, %d delay buffers at its clock pin" [get_full_name $cell] $slack $count]
  }
  utl::info FLW 95 [format "useful skew: %d registers given clock delay, %d refused; worst setup now %.1f ps" \
    $skewed $refused [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
