# Signal pins of a routed level by edge, in order along each edge, its macros and supply straps

read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Edge and position of every signal pin; west and east run south to north, north and south
# west to east
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } else {
    error "[$bterm getName] is on no edge of the die"
  }
  lappend pins [list $edge $position $layer [$bterm getName]]
}

# Runs of one bus or one name, each with its span and the bits at either end
set out [open $::env(PIN_ORDER_OUT) w]
puts $out "edge from_um to_um layer pins first last"
foreach edge {west north east south} {
  set run {}
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin - position layer name
    set bus [regsub {\[\d+\]$} $name {}]
    if {[llength $run] && ([lindex $run 0] ne $bus || [lindex $run 2] ne $layer)} {
      puts $out [join [list $edge {*}[lrange $run 3 4] [lindex $run 2] [lindex $run 5] [lindex $run 1] [lindex $run 6]]]
      set run {}
    }
    if {![llength $run]} {
      set run [list $bus $name $layer $position $position 0 $name]
    }
    lset run 4 $position
    lset run 5 [expr {[lindex $run 5] + 1}]
    lset run 6 $name
  }
  if {[llength $run]} {
    puts $out [join [list $edge {*}[lrange $run 3 4] [lindex $run 2] [lindex $run 5] [lindex $run 1] [lindex $run 6]]]
  }
}

# Macros by name, with the lower-left corner of their outline and their orientation
puts $out "\nmacro x_um y_um orientation master"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
foreach macro [lsort -index 0 $macros] {
  puts $out [join $macro]
}

# Supply straps from M6 up: for each net and layer the distinct centre lines, the first and the
# last of them, and the strap width
puts $out "\nnet layer direction straps first_um last_um width_um"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set lines {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 6} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] > [$box getDY]} {
        dict set lines $layer horizontal [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [ord::dbu_to_microns [$box getDY]]
      } else {
        dict set lines $layer vertical [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box getDX]]
      }
    }
  }
  foreach layer [lsort [dict keys $lines]] {
    dict for {direction centres} [dict get $lines $layer] {
      set sorted [lsort -real [dict keys $centres]]
      set widths [lsort -unique [dict values $centres]]
      puts $out [join [list [$net getName] $layer $direction [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [join $widths ,]]]
    }
  }
}
close $out
