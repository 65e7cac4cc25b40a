# Delay buffers at a tile's clock pin for a tile whose port registers are clocked ahead of its
# spine station's

# The specification holds the registers at both ends of every tile port within 5% of the period
# of their mean. Flat timing measures it (scripts/flat_timing.tcl, port_skew.rpt of the slow
# session): on the first round of the rebuild, tiles 0 and 1 had their port registers clocked
# 63.5 and 61.8 ps ahead of their stations' on average, tiles 4 and 5 36.9 ps, and the others
# 13.5 to 18.6 ps (flat-eco1). The top's tree reaches the west tiles' clock pins early, and no
# repair at this level sees a tile's registers. A tile whose station's mean leads its own by more
# than 25 ps gets BUFx4 delay buffers, about 20 ps each at SS, at its clock pin, as many as bring
# its mean to within 15 ps below the station's, passing it by 5 ps at most. The station-to-tile paths,
# whose hold the early tile had padded, lose that much hold, and the hold repair after this
# reads them; the tile-to-station paths gain it.
#
# tile_clock_align REPORT PREFIX: returns the number of buffers placed.
proc tile_clock_align {report prefix} {
  set block [ord::get_db_block]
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
    set buffers [expr {int(ceil(($lead - 15.0) / 20.0))}]
    if {$lead - 20.0 * $buffers < -5.0} {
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
  }
  if {$seen != 8} {
    utl::error FLW 119 "$report names $seen tiles, not 8"
  }
  return $count
}
