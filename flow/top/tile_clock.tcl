# Delay buffers at a tile's clock pin for a tile whose port registers are clocked ahead of its
# spine station's

# The specification holds the registers at both ends of every tile port within 5% of the period
# of their mean. Flat timing measures it (scripts/flat_timing.tcl, port_skew.rpt of the slow
# session): on the first round of the rebuild, tiles 0 and 1 had their port registers clocked
# 63.5 and 61.8 ps ahead of their stations' on average, tiles 4 and 5 36.9 ps, and the others
# 13.5 to 18.6 ps (flat-eco1). The top's tree reaches the west tiles' clock pins early, and no
# repair at this level sees a tile's registers. A tile whose station's mean leads its own by more
# than 25 ps gets BUFx4 delay buffers, 28 ps each at SS, at its clock pin, as many as bring
# its mean to within 15 ps below the station's, passing it by 5 ps at most. The station-to-tile paths,
# whose hold the early tile had padded, lose that much hold, and the hold repair after this
# reads them; the tile-to-station paths gain it. Each BUFx4 at a tile's clock pin took 27 to 29 ps
# at SS in flat timing of the rebuild's third round (flat-eco3), where the rule first assumed 20
# and put one buffer too many at tiles 0 and 1.
#
# A station's own port register can also be late. The flow's clock-slew repair after global
# route gives a register that lies far from its leaf buffer a BUFx4 of its own at the register,
# behind the whole long leaf wire: on flat-eco3 that put syn_kind[1] of tile 0's station 52.5 ps
# behind its buffer and about 60 ps after its leaf's other registers, the worst of that tile's
# port skew. clock_retap moves each such register to the nearest leaf net of the same clock,
# through the same clock gates and as many inverters, and removes the slew buffer.
#

# The driver pin of a net, or "" for a net driven by a port
proc tile_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gates and the count of inverters between a clock net and its port, as a list
proc tile_clock_ancestry {net} {
  set gates {}
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [tile_clock_driver $net]
    if {$driver eq ""} {
      return [list $gates $inverters [[lindex [$net getBTerms] 0] getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } elseif {[string match INV* $master]} {
      incr inverters
      set input [$inst findITerm A]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc tile_clock_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# clock_retap: returns the number of registers moved to another leaf. A register moves only
# when its slew buffer stands over 40 um from that buffer's own driver, and a leaf buffer of the
# same ancestry lies within 25 um of the register with fewer than 40 loads. Both nets of each
# move are routed again (::eco_split_nets).
proc clock_retap {} {
  set block [ord::get_db_block]
  # Leaf nets by ancestry: every net that a clkbuf_leaf_* buffer drives
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set ancestry [tile_clock_ancestry $net]
    if {$ancestry ne ""} {
      dict lappend leaves $ancestry $inst
    }
  }
  set moved 0
  set slew_buffers {}
  foreach inst [$block getInsts] {
    if {[string match clock_slew_* [$inst getName]]} {
      lappend slew_buffers $inst
    }
  }
  foreach buffer $slew_buffers {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set driver [tile_clock_driver $input_net]
    if {$driver eq "" || $output_net eq "NULL"} {
      continue
    }
    set span [tile_clock_distance $buffer [$driver getInst]]
    if {$span <= 40.0} {
      continue
    }
    set ancestry [tile_clock_ancestry $input_net]
    if {$ancestry eq "" || ![dict exists $leaves $ancestry]} {
      continue
    }
    set loads {}
    set registers_only 1
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        if {![regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
          set registers_only 0
        }
        lappend loads $iterm
      }
    }
    if {!$registers_only || [llength $loads] == 0} {
      continue
    }
    foreach load $loads {
      set register [$load getInst]
      set best ""
      set best_distance 25.0
      foreach leaf [dict get $leaves $ancestry] {
        set leaf_net [[$leaf findITerm Y] getNet]
        if {[llength [$leaf_net getITerms]] > 40} {
          continue
        }
        set distance [tile_clock_distance $leaf $register]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::info FLW 123 [format "%s: %.1f um behind %s, no leaf of its clock within 25 um" \
          [$register getName] $span [$buffer getName]]
        continue
      }
      set new_net [[$best findITerm Y] getNet]
      $load disconnect
      $load connect $new_net
      dict set ::eco_split_nets [$new_net getName] $new_net
      incr moved
      utl::info FLW 124 [format "%s: from %s (%.1f um from its leaf %s) to %s, %.1f um away" \
        [$register getName] [$buffer getName] $span [[$driver getInst] getName] [$best getName] $best_distance]
    }
    set left 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr left
      }
    }
    if {$left == 0} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      dict set ::eco_split_nets [$input_net getName] $input_net
    }
  }
  return $moved
}

# tile_clock_align REPORT PREFIX: returns the number of buffers placed.
proc tile_clock_align {report prefix} {
  set block [ord::get_db_block]
  utl::info FLW 125 "[clock_retap] registers moved off clock-slew buffers to a nearer leaf"
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set count 0
  set seen 0
  foreach line $lines {
    if {![regexp {^(u_tile_[0-7]): [0-9]+ station and [0-9]+ tile port registers, mean arrival (-?[0-9.]+) and (-?[0-9.]+) ps} \
        $line -> tile station_mean tile_mean]} {
      utl::error FLW 115 "unparsed line in $report: $line"
    }
    incr seen
    set lead [expr {$station_mean - $tile_mean}]
    if {$lead <= 25.0} {
      utl::info FLW 116 [format "%s: station leads the tile's port registers by %.1f ps, no buffer" $tile $lead]
      continue
    }
    set buffers [expr {int(ceil(($lead - 15.0) / 28.0))}]
    if {$lead - 28.0 * $buffers < -5.0} {
      incr buffers -1
    }
    set inst [$block findInst $tile]
    if {$inst eq "NULL"} {
      utl::error FLW 117 "no instance $tile"
    }
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    for {set i 0} {$i < $buffers} {incr i} {
      incr count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tile/clk] -location $location \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    utl::info FLW 118 [format "%s: station leads the tile's port registers by %.1f ps, %d delay buffers at its clock pin" \
      $tile $lead $buffers]
    # The buffers' new nets have no wires in this reading, so the tile's clock reads early and
    # the hold of its inputs reads high: on the third round of the rebuild, two inputs of tile 5
    # read -0.6 ps at FF at sign-off after this step, and 15 read -6.0 ps flat (so-top-eco3-1,
    # flat-eco3). Each input pin of a buffered tile is held to 25 ps more in the hold repair, as
    # a register whose clock pin the round buffered is (flow/top/eco.tcl).
    if {$buffers > 0} {
      set held 0
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $name eq "clk" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set key "$tile/$name"
        if {![dict exists $::flat_extra $key] || [dict get $::flat_extra $key] < 25.0} {
          dict set ::flat_extra $key 25.0
        }
        incr held
      }
      utl::info FLW 134 "$tile: $held input pins held to 25 ps more hold"
    }
  }
  if {$seen != 8} {
    utl::error FLW 119 "$report names $seen tiles, not 8"
  }
  return $count
}
