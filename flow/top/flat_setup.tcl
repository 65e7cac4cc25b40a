# Flat timing's setup misses at the top's output ports, held to a margin in flat timing
#
# QDEC_ECO_FLAT_SETUP names the setup list of a flat slow session on the round before and the
# same extraction (scripts/flat_timing.tcl, slow/setup_ends.txt: 'pin slack' in ps). The sign-off
# flow gives it to the third and fourth rounds. On the
# rebuild's third round, flat timing read -43.5 ps at SS at scan_out[7] where this level, on the
# tile's timing views, read -18.0 ps (flat-eco3, so-top-eco3-1): tile 7's scan output has 2.5 kOhm
# of wire inside the tile, which its view folds into one arc. For each listed output port, the
# offset (this level's slack less the flat one) and 5 ps more are added to the port's output
# delay for the setup repair alone, so that the repair holds the port to 5 ps in flat timing; the
# delay is set back before the hold repair and before the SDC is written. A listed endpoint that
# is not an output port of this level (a register inside a tile, or a register of the top whose
# offset this level cannot move by its port budget) is named in the log and left to the flat
# check.

# flat_setup_read FILE SDC_COPY: returns a dict from each listed output port with a positive
# offset to {extra_ps original_line}, where original_line is the port's -max output delay as the
# session's write_sdc gives it.
proc flat_setup_read {file sdc_copy} {
  set listed [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9]+\.?[0-9]*)$} $line -> name flat_slack]} {
      close $handle
      utl::error FLW 126 "unparsed line in $file: $line"
    }
    dict set listed $name $flat_slack
  }
  close $handle
  write_sdc $sdc_copy
  set handle [open $sdc_copy]
  set sdc_lines [split [read $handle] \n]
  close $handle
  set ports [dict create]
  set left 0
  dict for {name flat_slack} $listed {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      incr left
      utl::warn FLW 127 "flat setup endpoint $name ($flat_slack ps) is not an output port of this level"
      continue
    }
    # The slack is taken at once, since the next timing query frees the path object.
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path eq ""} {
      utl::error FLW 128 "no setup path to $name"
    }
    set slack [get_property $path slack]
    set offset [expr {$slack - $flat_slack}]
    if {$offset <= 0} {
      utl::info FLW 129 [format "%s: flat %.1f ps, here %.1f ps, no offset" $name $flat_slack $slack]
      continue
    }
    # Plain string comparisons, since a port name's brackets are a class in a glob pattern
    set suffix "\[get_ports \{$name\}\]"
    set found {}
    foreach sdc_line $sdc_lines {
      if {[string first "set_output_delay " $sdc_line] == 0 && [string first " -max " $sdc_line] >= 0
          && [string range $sdc_line end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
        lappend found $sdc_line
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 130 "$name has [llength $found] -max output delays in $sdc_copy, not 1"
    }
    dict set ports $name [list [expr {$offset + 5.0}] [lindex $found 0]]
    utl::info FLW 131 [format "%s: flat %.1f ps, here %.1f ps, output delay %.1f ps more for the setup repair" \
      $name $flat_slack $slack [expr {$offset + 5.0}]]
  }
  utl::info FLW 132 "flat setup list: [dict size $listed] endpoints, [dict size $ports] output ports with an offset, $left left to the flat check"
  return $ports
}

# The -max output delay of each port, raised by its extra (tighten 1) or set back (tighten 0).
# Without -add_delay the line replaces the port's -max delay and keeps its -min delay.
proc flat_setup_apply {ports tighten} {
  dict for {name entry} $ports {
    lassign $entry extra line
    set line [regsub -- {-add_delay } $line ""]
    if {![regexp {^set_output_delay\s+(-?[0-9.]+)\s} $line -> value]} {
      utl::error FLW 133 "unparsed output delay of $name: $line"
    }
    if {$tighten} {
      set line [regsub {^set_output_delay\s+\S+} $line [format "set_output_delay %.4f" [expr {$value + $extra}]]]
    }
    eval $line
  }
}
