# Tile placement, two rows of four about the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Row and column pitch
# Tiles 0 to 3 form the north row and 4 to 7 the south row, west to east. The south row is
# mirrored about the x axis, so both rows turn their pins to the spine.
set input_column $::env(QDEC_INPUT_COLUMN)
set channel $::env(QDEC_CHANNEL)
set spine $::env(QDEC_SPINE)

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdec_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  utl::error FLW 20 "expected eight qdec_tile instances, found [llength $tiles]"
}

foreach inst $tiles {
  if {![regexp {u_tile_([0-7])$} [$inst getName] -> index]} {
    utl::error FLW 21 "tile [$inst getName] has no index in its name"
  }
  set master [$inst getMaster]
  set tile_width [ord::dbu_to_microns [$master getWidth]]
  set tile_height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$core_left + $input_column + ($index % 4) * ($tile_width + $channel)}]
  if {$index < 4} {
    set y [expr {$core_bottom + $tile_height + $spine}]
    set orientation R0
  } else {
    set y $core_bottom
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
