# Top-level pins: inputs on the west, corrections on the east, APB on the north

set block [ord::get_db_block]
set tile [[ord::get_db] findMaster qdec_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# Spread names over a span of one edge, on whole tracks of the layer
proc place_on_edge {names side layer_name low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$side in {west east}} {
    set pitch [ord::dbu_to_microns [$layer getPitchY]]
    set origin [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
  } else {
    set pitch [ord::dbu_to_microns [$layer getPitchX]]
    set origin [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
  }
  set tracks [expr {int(($high - $low) / [llength $names] / $pitch)}]
  if {$tracks < 2} {
    utl::error FLW 30 "[llength $names] pins do not fit $low to $high um on the $side edge"
  }
  set step [expr {$tracks * $pitch}]
  set position [expr {($low + $high - ([llength $names] - 1) * $step) / 2}]
  foreach name $names {
    set on_track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $side {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $on_track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $on_track] }
      north { set location [list $on_track [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Spine band
# The west and east pins face the spine, between the two tile rows. On the west they run
# from the detection events at the north end down to the clock, reset and scan ports.
set spine_low [expr {$core_bottom + $tile_height}]
set spine_high [expr {$spine_low + $::env(QDEC_SPINE)}]
set west_pins [ports_matching {scan_out* scan_in* scan_en rst_n clk her_* det_*}]
set east_pins [ports_matching {cor_*}]
place_on_edge $west_pins west M4 $spine_low $spine_high
place_on_edge $east_pins east M4 $spine_low $spine_high

# APB
# The APB pins stand above the channel between tiles 1 and 2, where the register block's
# wires run down to the spine.
set channel_low [expr {$core_left + $::env(QDEC_INPUT_COLUMN) + 2 * $tile_width + $::env(QDEC_CHANNEL) + 0.5}]
set channel_high [expr {$channel_low + $::env(QDEC_CHANNEL) - 1.0}]
set north_pins [ports_matching {presetn pclk apb_*}]
place_on_edge $north_pins north M5 $channel_low $channel_high

# Every port must have a place.
set placed [concat $west_pins $east_pins $north_pins]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 31 "port [$bterm getName] has no place"
  }
}
