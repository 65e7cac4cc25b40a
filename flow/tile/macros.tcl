# SRAM placement for the R0 tile, spine edge to the south

proc sram_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Node table
# It stands on the west edge, mirrored so that its pins face the logic. Its foot is 9.72 um
# (36 rows) above the core's spine edge, leaving a band for the port registers beneath it.
set node_table [sram_instance fakeram_256x128 *]
place_sram $node_table $core_left [expr {$core_bottom + 9.72}] MY

# Detection history
# It sits above the node table in the north-west corner, with its pins beside the init logic.
set history [sram_instance fakeram7_128x64 *u_history*]
set history_height [ord::dbu_to_microns [[$history getMaster] getHeight]]
place_sram $history $core_left [expr {$core_top - $history_height}] MY

# Weight table and erasure map
# They face each other across a 12 um channel for the weight unit, on the outer edge.
set channel 12.0
set weights [sram_instance fakeram7_128x64 *u_weight*]
set weights_left [expr {$core_left + [ord::dbu_to_microns [[$history getMaster] getWidth]] + $channel}]
set weights_width [ord::dbu_to_microns [[$weights getMaster] getWidth]]
place_sram $weights $weights_left [expr {$core_top - $history_height}] MY

set erasure [sram_instance fakeram7_64x256 *]
set erasure_height [ord::dbu_to_microns [[$erasure getMaster] getHeight]]
place_sram $erasure [expr {$weights_left + $weights_width + $channel}] [expr {$core_top - $erasure_height}] R0
