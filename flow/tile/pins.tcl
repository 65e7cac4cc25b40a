# Tile pins on the spine edge

# Pin groups, west to east in the order of the data flow
# Ring words come in from the west column, served and own requests meet the node table at the
# west edge, and correction words leave towards the merge in the east.
set pin_groups {
  {syn_*}
  {xsq_* xss_*}
  {xrq_* xrs_*}
  {clk rst_n wake tile_id* scan_*}
  {seq_*}
  {cfg_*}
  {cor_*}
}

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_layer [[ord::get_db_tech] findLayer M5]
set track_pitch [$pin_layer getPitchX]

set ordered_pins {}
foreach group $pin_groups {
  set members {}
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $members $name] < 0} {
        lappend matched $name
      }
    }
    lappend members {*}[lsort -dictionary $matched]
  }
  lappend ordered_pins $members
}

# Every port must have found a group.
set grouped [concat {*}$ordered_pins]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $grouped [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 2 "ports in no pin group: $unplaced"
}

# Pitch and group gaps
# Pins keep 2 um from the tile's corners and at least 2 um between groups. The pitch is the
# largest whole number of M5 tracks that fits, and what is left of the edge widens the gaps,
# so the groups spread over the whole spine edge.
set edge_margin 2.0
set minimum_gap 2.0
set pin_count [llength $grouped]
set gap_count [expr {[llength $ordered_pins] - 1}]
set track_grid [$block findTrackGrid $pin_layer]
set track_origin [ord::dbu_to_microns [lindex [$track_grid getGridX] 0]]
set track_pitch [ord::dbu_to_microns $track_pitch]
set edge_start [expr {[ord::dbu_to_microns [$die xMin]] + $edge_margin}]
set edge_length [expr {[ord::dbu_to_microns [$die dx]] - 2 * $edge_margin}]
set pitch_tracks [expr {int(($edge_length - $gap_count * $minimum_gap) / $pin_count / $track_pitch)}]
if {$pitch_tracks < 2} {
  utl::error FLW 1 "$pin_count pins do not fit the spine edge at two M5 tracks"
}
set pin_pitch [expr {$pitch_tracks * $track_pitch}]
set group_gap [expr {($edge_length - ($pin_count - [llength $ordered_pins]) * $pin_pitch) / $gap_count}]

# Place on the spine edge
# Every pin shares the one side that the settings give, south for the R0 tile.
set spine_side [lindex [split [lindex $::env(QDEC_PIN_SIDES) 0] :] 1]
if {$spine_side eq "south"} {
  set spine_y [ord::dbu_to_microns [$die yMin]]
} elseif {$spine_side eq "north"} {
  set spine_y [ord::dbu_to_microns [$die yMax]]
} else {
  utl::error FLW 3 "tile pins go on the south or north edge, not $spine_side"
}
set x $edge_start
foreach members $ordered_pins {
  foreach name $members {
    set track_x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $track_x $spine_y] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}
