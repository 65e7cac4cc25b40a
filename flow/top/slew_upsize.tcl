# Drivers over the slew target swapped for a stronger twin

# repair_design sizes by its own wire estimate, not by the extracted parasitics that the ECO
# reads: on top-eco-9 it found the one slew miss, g_spine[7].u_station/_1127_ (an INVx2 into a
# tile's input, 321.9 ps at SS against 320), reported it repaired and changed nothing, and
# sign-off read the same 321.9 ps on the second round (so-top-10). Here every driver whose slew
# on the extracted parasitics is over the target gets the next stronger cell of the same
# function and threshold voltage (x2 to x3 and so on), until it is under the target or no
# stronger cell is left. The net keeps its parasitics, so the new slew is read on them.
proc slew_upsize {target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  set left 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    while {$slew > $target} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*x)([0-9]+)(f?_ASAP7_.*)$} $master -> head size tail]} {
        break
      }
      set stronger ""
      for {set next [expr {$size + 1}]} {$next <= 24} {incr next} {
        set candidate [$db findMaster $head$next$tail]
        if {$candidate ne "NULL"} {
          set stronger $candidate
          break
        }
      }
      if {$stronger eq ""} {
        break
      }
      $inst swapMaster $stronger
      incr count
      set slew [get_property $pin slew_max]
      utl::info FLW 96 [format "%s: %s to %s, slew now %.1f ps" [$inst getName] $master [$stronger getName] $slew]
    }
    if {$slew > $target} {
      incr left
    }
  }
  utl::info FLW 97 "slew: $count drivers swapped for stronger twins, $left still over [format %.0f $target] ps"
}
