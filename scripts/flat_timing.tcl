# Flat timing of the top with its eight tiles, one corner a session (sta -exit)

set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set failures {}

# Inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_SPEF) \
  $::env(FLAT_SDC) $::env(FLAT_REFERENCE_SDC) {*}$::env(FLAT_LIBS)]
foreach path $inputs {
  if {![file isfile $path]} {
    puts "FAIL missing input $path"
    puts "FLAT TIMING $corner FAIL"
    exit 1
  }
}

# Port reference
# The SDC counts its port budgets from the register nearest the mean clock arrival. Flat, that
# mean would take in the tiles' 54,000 registers as well, so the budgets count instead from the
# register that the top's sign-off chose at this corner, as its resolved constraints name it.
set reference_pins [dict create]
set handle [open $::env(FLAT_REFERENCE_SDC)]
while {[gets $handle line] >= 0} {
  if {![string match "set_input_delay *" $line] && ![string match "set_output_delay *" $line]} continue
  if {![regexp -- {-reference_pin} $line]} continue
  if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock_name]
      || ![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin_name]} {
    lappend failures "unparsed reference in $::env(FLAT_REFERENCE_SDC): $line"
    continue
  }
  if {[dict exists $reference_pins $clock_name] && [dict get $reference_pins $clock_name] ne $pin_name} {
    lappend failures "$::env(FLAT_REFERENCE_SDC) names two references for $clock_name"
  }
  dict set reference_pins $clock_name $pin_name
}
close $handle
dict for {clock_name pin_name} $reference_pins {
  puts "flat_timing $corner port reference of $clock_name: $pin_name"
}
foreach clock_name {core_clk apb_clk} {
  if {![dict exists $reference_pins $clock_name]} {
    puts "FAIL no reference register for $clock_name in $::env(FLAT_REFERENCE_SDC)"
    puts "FLAT TIMING $corner FAIL"
    exit 1
  }
}

# Libraries and netlists
# The tile's Liberty view is not read, so every u_tile_N links to the tile's own netlist.
foreach path $::env(FLAT_LIBS) {
  read_liberty $path
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qdec

set tiles {}
foreach cell [get_cells -filter "ref_name == qdec_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
puts "tiles linked: [llength $tiles] ([join $tiles {, }])"
if {[llength $tiles] != 8} {
  lappend failures "[llength $tiles] tile instances linked, expected 8"
}

# Parasitics
# One flat file, joined from the two levels' files by scripts/flat_spef.py. Read one after the
# other (the top's, then the tile's with -path for each tile), the two sides of a net across a
# tile's boundary stay apart in OpenSTA, and on so-top-7 and so-tile-5 that left 2,105 drivers in
# the spine stations unannotated and 3,120 partly annotated.
read_spef $::env(FLAT_SPEF)

# The SDC sources the sign-off's own at_mean_arrival, so ours replaces it once that file is read
proc flat_reference {command code result operation} {
  if {[file tail [lindex $command 1]] ne "sdc.tcl"} return
  proc ::at_mean_arrival {clock} {
    set pin [get_pins -quiet [dict get $::reference_pins $clock]]
    if {$pin eq ""} {
      error "reference register [dict get $::reference_pins $clock] of $clock is not in the flat netlist"
    }
    dict set ::reference_used $clock 1
    return [list -clock $clock -reference_pin $pin]
  }
}

# Constraints
# The top's SDC alone is read, in func mode. The tile's SDC only budgets its ports, which are
# inner pins here, and the tile's clock comes from the top's clk through the tile's tree.
set ::env(SIGNOFF_MODE) func
if {$::env(FLAT_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
set reference_used [dict create]
trace add execution source leave flat_reference
source $::env(FLAT_SDC)
trace remove execution source leave flat_reference
foreach clock_name {core_clk apb_clk} {
  if {![dict exists $reference_used $clock_name]} {
    lappend failures "the SDC's budgets of $clock_name did not count from the sign-off reference"
  }
}
if {$::env(FLAT_PROPAGATED) eq "1"} {
  set_propagated_clock [all_clocks]
}

# The SDC's set_load on the top's outputs is timed right only once the parasitics are read again.
read_spef $::env(FLAT_SPEF)
report_parasitic_annotation > $report_dir/annotation.rpt

# Every driver of a net with loads must have its parasitics. The report lists unannotated and
# partially annotated drivers, in OpenSTA's escaped form; a driver whose net has no load (an
# unread input port, a clock tree's dummy load) has no wire to annotate and is not counted.
report_parasitic_annotation -report_unannotated > $report_dir/unannotated.rpt
set missing {}
set section ""
set handle [open $report_dir/unannotated.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    lappend failures "unparsed line in the annotation report: $line"
    continue
  }
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[get_ports -quiet $name] ne ""} {
    # A port's net has the port's name
    set net [get_nets -quiet $name]
  } else {
    lappend failures "annotation report names $name, which is neither a pin nor a port"
    continue
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  lappend missing "$section $name"
  # Past 1,000 the count stops: each look-up takes time, and the run fails either way.
  if {[llength $missing] >= 1000} {
    break
  }
}
close $handle
set count [expr {[llength $missing] >= 1000 ? "1000 or more" : [llength $missing]}]
puts "flat_timing $corner drivers without parasitics on a net with loads: $count"
if {[llength $missing]} {
  lappend failures "$count drivers of nets with loads without parasitics, first [lindex $missing 0]"
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -through [get_pins u_tile_*/*] -group_path_count 20 -digits 1 \
  > $report_dir/tile_ports.rpt

# Every endpoint under 10 ps of hold and of setup, one 'pin slack' line each (ps). The top's ECO
# reads the hold lists of both corners to hold these endpoints to its margin in flat timing,
# which its own reading, with the tiles' timing views, does not show (flow/top/eco.tcl), and the
# slow setup list at its output ports (flow/top/flat_setup.tcl).
foreach {check delay} {hold min setup max} {
  set handle [open $report_dir/${check}_ends.txt w]
  puts $handle "# flat timing $corner: $check endpoints under 10 ps, pin and slack in ps (scripts/flat_timing.tcl)"
  set listed 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 10 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $handle [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr listed
  }
  close $handle
  puts "flat_timing $corner $check endpoints under 10 ps: $listed (${check}_ends.txt)"
}

# Setup and hold bind at both corners
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}

# Port registers of each tile
# Every tile port is registered on both sides, by a spine station register in the top and a port
# register in the tile. We collect both ends of every register-to-register path through a pin, and
# hold each end's clock arrival to the specification's port-skew bar around their mean.
set period [get_property [get_clocks core_clk] period]
set skew_limit [expr {max(0.05 * $period, 30.0)}]
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] $cell
}

# The clock's own arrival at a pin, early (min) or late (max). The pin property would also take
# data arrivals that reach the tree through a clock gate's enable.
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc pin_registers {pins} {
  upvar register_cells register_cells
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_cells $cell_name]} {
      dict set found $cell_name [dict get $register_cells $cell_name]
    }
  }
  return $found
}

set skew_lines {}
if {$::env(FLAT_PROPAGATED) ne "1"} {
  lappend failures "clocks are ideal, so port skew is not measured"
  set tiles {}
}
foreach tile $tiles {
  set top_side {}
  set tile_side {}
  foreach pin [get_pins $tile/*] {
    set name [get_property $pin name]
    if {[regexp {^(clk|tile_id|scan_)} $name]} continue
    if {[get_property $pin direction] eq "input"} {
      set outside [pin_registers [get_fanin -to $pin -startpoints_only -flat]]
      set inside [pin_registers [get_fanout -from $pin -endpoints_only -flat]]
    } else {
      set inside [pin_registers [get_fanin -to $pin -startpoints_only -flat]]
      set outside [pin_registers [get_fanout -from $pin -endpoints_only -flat]]
    }
    if {[dict size $outside] && [dict size $inside]} {
      set top_side [dict merge $top_side $outside]
      set tile_side [dict merge $tile_side $inside]
    }
  }

  # Arrival midway between early and late, as the port budgets count it
  set arrivals {}
  foreach side {top_side tile_side} {
    dict for {cell_name cell} [set $side] {
      set pin [register_clock_pin $cell]
      if {$pin eq ""} continue
      set late [clock_arrival $pin max]
      set early [clock_arrival $pin min]
      if {$late eq "" || $early eq ""} {
        lappend failures "$cell_name has no clock arrival"
        continue
      }
      dict set arrivals $side $cell_name [expr {($late + $early) / 2.0}]
    }
  }
  if {![dict exists $arrivals top_side] || ![dict exists $arrivals tile_side]} {
    lappend failures "$tile: no register-to-register path through its pins"
    continue
  }
  set all_times [concat [dict values [dict get $arrivals top_side]] [dict values [dict get $arrivals tile_side]]]
  set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  set worst 0.0
  set worst_name ""
  dict for {side times} $arrivals {
    dict for {cell_name time} $times {
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_name $cell_name
      }
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}[dict values [dict get $arrivals top_side]]] / [dict size [dict get $arrivals top_side]]}]
  set tile_mean [expr {[tcl::mathop::+ {*}[dict values [dict get $arrivals tile_side]]] / [dict size [dict get $arrivals tile_side]]}]
  set line [format "%s: %d station and %d tile port registers, mean arrival %.1f and %.1f ps, furthest from the mean %.1f ps (%s)" \
    $tile [dict size [dict get $arrivals top_side]] [dict size [dict get $arrivals tile_side]] $top_mean $tile_mean $worst $worst_name]
  puts "port_skew $corner $line"
  lappend skew_lines $line
  if {$worst > $skew_limit} {
    lappend failures [format "%s: a port register lies %.1f ps from the mean, over %.1f ps" $tile $worst $skew_limit]
  }
}
set handle [open $report_dir/port_skew.rpt w]
puts $handle [join $skew_lines "\n"]
close $handle

# Verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING $corner FAIL"
  exit 1
}
puts "FLAT TIMING $corner PASS"
exit 0
