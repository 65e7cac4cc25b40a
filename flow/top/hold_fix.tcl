# Hold repair by delay buffers beside the loads

# The resizer's hold repair puts its buffer halfway between driver and load. On the top's long
# nets such a buffer acts as a repeater and adds no delay, so after the tree it went through
# thousands of rounds with a buffer each and no gain (top-route-7). Here every endpoint under
# the margin gets a chain of buffers at its own pin, as long as its setup slack allows at the
# slow corner's buffer delay. With parasitics empty, as on a routed database with extracted
# parasitics loaded, nothing is estimated again. setup_keep is the setup slack that an endpoint
# keeps at the slow corner after its buffers: 30 ps where parasitics are estimated; the ECO on
# sign-off's extraction gives less, since there its readings before repair equal sign-off's.
# A register whose clock pin sits on a net matching clock_nets is held to extra ps more.
# pin_extra maps endpoint names, without backslashes, to ps more that each is held to: the flat
# timing's offsets, where the top's own reading with the tiles' views sees more hold slack.
proc hold_fix {prefix margin rounds parasitics {setup_keep 30.0} {clock_nets ""} {extra 0.0} {pin_extra {}}} {
  set block [ord::get_db_block]
  set cell BUFx2_ASAP7_75t_L
  set fast_step 10.0
  set slow_step 24.0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Endpoints first, since any later timing query frees the path objects
    set ends {}
    set reach [expr {$clock_nets eq "" ? $margin : $margin + $extra}]
    foreach offset [dict values $pin_extra] {
      set reach [expr {max($reach, $margin + $offset)}]
    }
    foreach path [find_timing_paths -path_delay min -slack_max $reach -group_path_count 200000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint] [get_property $path slack]
    }
    set fixed 0
    set blocked 0
    set inserted 0
    set under 0
    foreach {pin slack} $ends {
      if {[get_property $pin is_port]} {
        if {$slack < $margin} {
          incr under
          incr blocked
        }
        continue
      }
      set setup [get_property $pin slack_max]
      set target $margin
      if {$clock_nets ne ""} {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] {
          if {[string match $clock_nets [get_full_name [get_nets -of_objects $clock_pin]]]} {
            set target [expr {$margin + $extra}]
          }
        }
      }
      set key [string map {\\ ""} [get_full_name $pin]]
      if {[dict exists $pin_extra $key]} {
        set target [expr {max($target, $margin + [dict get $pin_extra $key])}]
      }
      if {$slack >= $target} {
        continue
      }
      incr under
      set count [expr {int(ceil(($target - $slack) / $fast_step))}]
      set room [expr {floor(min(1000.0, ($setup - $setup_keep) / $slow_step))}]
      set count [expr {min($count, int($room))}]
      if {$count <= 0} {
        incr blocked
        continue
      }
      set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
      set location [[$block findInst $name] getLocation]
      set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      for {set i 0} {$i < $count} {incr i} {
        incr ::hold_fix_index
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
          -buffer_name ${prefix}_$::hold_fix_index -net_name ${prefix}_net_$::hold_fix_index
        incr inserted
      }
      incr fixed
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    utl::info FLW 70 [format "hold round %d: %d endpoints under %.0f ps (up to %.0f where the clock is on %s or flat timing reads less), %d given %d buffers, %d without setup room or on a port; worst hold now %.1f ps" \
      $round $under $margin $reach [expr {$clock_nets eq "" ? "no net" : $clock_nets}] $fixed $inserted $blocked [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$fixed == 0} {
      break
    }
  }
}
set ::hold_fix_index 0

# Endpoints across a tile's boundary
# Flat timing reads hold on these paths below what the top reads with the tiles' views: the
# tiles' port registers launch earlier flat, and the top's input budgets count from a mean clock
# arrival that then includes the tiles' registers (flat-12: up to 17.8 ps less, none of it inside
# a tile). Every endpoint reached from a tile's output or a top input port, and every tile input
# pin, gets extra ps of hold target, so that the flow holds the boundary everywhere rather than
# endpoint by endpoint from a flat list. Returns a pin_extra dict for hold_fix.
proc boundary_ends {extra reach} {
  set ends [dict create]
  if {$extra <= 0.0} {
    return $ends
  }
  set tiles [get_cells u_tile_*]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
  # Names are taken after each query, since the next one frees the path objects.
  foreach query [list [list -through $tile_outputs] [list -from [all_inputs -no_clocks]] [list -to $tile_inputs]] {
    foreach path [find_timing_paths -path_delay min {*}$query -slack_max $reach -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ends [string map {\\ ""} [get_full_name [get_property $path endpoint]]] $extra
    }
  }
  utl::info FLW 102 [format "boundary hold: %d endpoints under %.0f ps held to %.0f ps more" [dict size $ends] $reach $extra]
  return $ends
}

