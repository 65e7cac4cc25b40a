# Buffers beside tile output pins whose net inside the tile is resistive

# The tile's scan outputs leave its last scan flip-flop of each chain through a buffer far from
# the port: 2,539 and 936 ohm of wire inside the tile (scripts/tile_resistive_ports.py on the
# tile of record). Timed flat, that resistance also drives the top's wire to its first buffer,
# and tiles 3 and 7, the furthest from their scan output ports, missed setup there by 61.7 and
# 56.1 ps (flat-eco1) while the top with the tile's views passed. A buffer beside each such pin
# of every tile takes the top's wire off that resistance.
#
# tile_pin_buffers FILE PREFIX: FILE lists one port a line ('PORT OHMS', '#' starts a comment).
# Returns the number of buffers placed.
proc tile_pin_buffers {file prefix} {
  set block [ord::get_db_block]
  set handle [open $file]
  set ports {}
  while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9]+$} $line -> port]} {
      close $handle
      utl::error FLW 110 "unparsed line in $file: $line"
    }
    lappend ports $port
  }
  close $handle
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qdec_tile"} {
      continue
    }
    foreach port $ports {
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        utl::error FLW 111 "[$inst getName] has no output pin $port"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 112 "[$inst getName]/$port has no net"
      }
      set loads {}
      set load_names {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
          lappend load_names [[$other getInst] getName]
        }
      }
      # A pin that an earlier round buffered drives that buffer alone.
      if {[llength $load_names] == 1 && [string match *_tile_pin_* [lindex $load_names 0]]} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
        utl::warn FLW 114 "[$inst getName]/$port: net [$net getName] drives a port or nothing, no buffer"
        continue
      }
      set box [$iterm getBBox]
      incr count
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      utl::info FLW 113 "[$inst getName]/$port: buffer ${prefix}_$count beside the pin, [llength $loads] loads"
    }
  }
  return $count
}
