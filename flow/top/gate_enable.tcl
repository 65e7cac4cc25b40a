# A copy of a clock gate's enable logic beside the gate

# The front's beat clock gate took its enable from an INVx5 and a NAND2 that the placement put
# 90 um past the gate beside their other loads, so the enable from the det_valid input travelled
# out and back (-38.0 ps at SS on rebuild-top-3, so-top-base-1). Delay buffers at the gate's clock
# pin mended that, but they moved every register under the gate with it, 85.5 ps after the mean
# of the top's port registers, and the sign-off's port skew failed (so-top-eco2-full). A copy of
# the enable's driver, and of the cell before it when the driver has a single input, placed at
# the gate and driving the enable alone, read +84.0 ps there instead (gate-trial-1).
#
# copy_enable INST PREFIX: copies when the enable's driver is a combinational cell more than
# 20 um from the gate whose net has other loads. Returns the number of cells copied.
proc copy_enable {gate prefix} {
  set block [ord::get_db_block]
  set enable [$gate findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
      || [llength [$net getITerms]] < 3} {
    return 0
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= [ord::microns_to_dbu 20]} {
    return 0
  }
  # The driver, and before it the cell that drives its single input
  set chain [list $driver]
  set driver_inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend driver_inputs $iterm
    }
  }
  if {[llength $driver_inputs] == 1} {
    set before ""
    set input_net [[lindex $driver_inputs 0] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set before [$iterm getInst]
      }
    }
    if {$before ne "" && ![[$before getMaster] isSequential] && ![[$before getMaster] isBlock]} {
      set chain [list $before $driver]
    }
  }
  # Copies in order, each driving the next, the last driving the enable
  set previous_net ""
  set index 0
  foreach original $chain {
    incr index
    set copy [odb::dbInst_create $block [$original getMaster] ${prefix}_$index]
    $copy setLocation $gate_x $gate_y
    $copy setPlacementStatus PLACED
    foreach iterm [$original getITerms] {
      set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} {
        if {$previous_net ne "" && [llength $chain] == 2 && $index == 2} {
          $copy_iterm connect $previous_net
        } elseif {[$iterm getNet] ne "NULL"} {
          $copy_iterm connect [$iterm getNet]
        }
      } elseif {[$iterm isOutputSignal]} {
        set out_net [odb::dbNet_create $block ${prefix}_net_$index]
        $copy_iterm connect $out_net
        set previous_net $out_net
      }
    }
  }
  $enable disconnect
  $enable connect $previous_net
  utl::info FLW 122 "[$gate getName]: enable copied from [join [lmap cell $chain {$cell getName}] { and }] beside the gate"
  return [llength $chain]
}
