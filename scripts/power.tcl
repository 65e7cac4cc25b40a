# Standard-cell power of the load and idle windows, their ratio, and where the idle power goes

# Design
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design qdec

# Parasitics
# Both levels' extraction at the typical corner, joined into one flat file. The reader passes
# over a name that it does not find with a warning only, so any message from it fails the session.
sta::redirect_string_begin
set status [catch {read_spef $::env(POWER_SPEF)} error]
set message [string trim [sta::redirect_string_end]]
if {$status || $message ne ""} {
  set lines [split $message \n]
  if {$status} {
    set lines [linsert $lines 0 $error]
  }
  puts "parasitics: [llength $lines] messages from the SPEF reader, first: [lindex $lines 0]"
  puts "POWER FAIL parasitics not read in full"
  exit 1
}

# Every driver of a net with loads must have its wire. A driver whose net has no load (an unread
# input port, a clock tree's dummy load) has no wire in the extraction and is not counted.
set report_file $::env(POWER_REPORT).parasitics
report_parasitic_annotation -report_unannotated > $report_file
set unannotated 0
set missing {}
set section ""
set handle [open $report_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line - count section]} {
    incr unannotated $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    puts "POWER FAIL unparsed line in the annotation report: $line"
    exit 1
  }
  # Exact look-ups, because a pattern look-up of one pin in the flat netlists takes about a second
  if {[get_ports -quiet $name] ne ""} {
    set net [sta::find_net $name]
  } else {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "POWER FAIL annotation report names $name, which is neither a pin nor a port"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  # A pin left open (a dummy load's output) reads as the net NULL
  if {$net in {"" NULL} || [llength [sta::net_load_pins $net]] == 0} {
    continue
  }
  lappend missing "$section $name"
  # Past 1,000 the count stops, as the session fails either way.
  if {[llength $missing] >= 1000} {
    break
  }
}
close $handle
set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output"]] + [llength [all_inputs]]}]
puts [format "parasitics: %d nets from the SPEF file, %d drivers in the netlists, %d with parasitics, %d without, %s of them on a net with loads" \
  $::env(POWER_SPEF_NETS) $drivers [expr {$drivers - $unannotated}] $unannotated \
  [expr {[llength $missing] >= 1000 ? "1000 or more" : [llength $missing]}]]
if {[llength $missing] > 0} {
  puts "POWER FAIL drivers of nets with loads without parasitics, first [lindex $missing 0]"
  exit 1
}

# Clocks
# The kit's Liberty counts time in picoseconds.
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group core_clk -group apb_clk

# The trees are routed and their wires read, so the clocks are propagated. Ideal clocks would
# give every pin of the clock network the ideal slew, and its internal power with it.
set_propagated_clock [all_clocks]

# Slews
# OpenSTA holds a pin's toggle rate to at most one per slew time. Before clock tree synthesis
# a clock gate drives thousands of clock pins at a slew of about 25 ns, which cut the gated
# clocks to 2% of the rate in the activity file. Pins above the kit's max_transition of 320 ps
# are given that slew, because the flow buffers such nets before sign-off. It has to be set
# before the activity is read, or the held rates stay.
set slew_limit 320.0
set slow_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin slew_max] > $slew_limit} {
    lappend slow_pins $pin
  }
}
if {[llength $slow_pins] > 0} {
  set_assigned_transition $slew_limit $slow_pins
}
puts "slews: [llength $slow_pins] pins above $slew_limit ps set to it"

# Standard-cell power is the total without the SRAM macros.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

proc cell_power {window} {
  global macros
  set scene [sta::cmd_scene]
  lassign [lrange [sta::design_power $scene] 0 15] \
    - - - total - - - sequential - - - combinational - - - clock
  set sram 0.0
  foreach macro $macros {
    set sram [expr {$sram + [lindex [sta::instance_power $macro $scene] 3]}]
  }
  puts [format "%s: sequential %.3f mW, combinational %.3f mW, clock %.3f mW, SRAM %.3f mW" \
    $window [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}] [expr {$sram * 1e3}]]
  return [expr {$total - $sram}]
}

# Clock toggles against the activity file
# The register and clock gate clock pins must carry the toggles that the simulation counted.
# A rate that OpenSTA has held down, or a pin that the file missed, shows up here.
proc check_clocks {window expected} {
  lassign $expected pins toggles window_ps
  set clock_pins [get_pins -hierarchical */CLK]
  set counted 0.0
  foreach pin $clock_pins {
    set counted [expr {$counted + [lindex [get_property $pin activity] 0]}]
  }
  set counted [expr {$counted * $window_ps * 1e-12}]
  puts [format "%s clock pins: %d in the netlists, %d in the activity file, %.4g toggles counted, %.4g in the file" \
    $window [llength $clock_pins] $pins $counted $toggles]
  if {[llength $clock_pins] != $pins || abs($counted - $toggles) > 0.01 * $toggles + 100} {
    puts "POWER FAIL $window clock toggles do not match the activity file"
    exit 1
  }
}

# Annotation from the activity file
# The SAIF reader passes over every name that it does not find in the netlists, so a name
# changed on the way into the simulation leaves its pins at the propagated activity without a
# word. The pins that this file annotated are counted against every signal pin of the netlists.
# The idle file must annotate as many pins as the load file, because a pin that it missed would
# keep its load activity.
set annotation_limit 0.999
proc read_activity {window file} {
  global annotation_limit annotated_load
  sta::redirect_string_begin
  read_saif -scope power_window/bench/dut $file
  set message [sta::redirect_string_end]
  sta::redirect_string_begin
  report_activity_annotation
  set summary [sta::redirect_string_end]
  if {![regexp {Annotated ([0-9]+) pin activities} $message - annotated]} {
    puts "POWER FAIL $window activity file gave no count of annotated pins"
    exit 1
  }
  set pins 0
  foreach {origin count} $summary {
    incr pins $count
  }
  set share [expr {double($annotated) / $pins}]
  puts [format "%s annotation: %d of %d pins from the activity file (%.3f%%), %d without" \
    $window $annotated $pins [expr {100.0 * $share}] [expr {$pins - $annotated}]]
  if {$window eq "load"} {
    set annotated_load $annotated
    report_activity_annotation -report_unannotated > $::env(POWER_REPORT).unannotated
  } elseif {$annotated != $annotated_load} {
    puts "POWER FAIL $window activity file annotates $annotated pins, the load file $annotated_load"
    exit 1
  }
  if {$share < $annotation_limit} {
    puts [format "POWER FAIL %s activity file annotates %.3f%% of the pins, less than %.1f%%" \
      $window [expr {100.0 * $share}] [expr {100.0 * $annotation_limit}]]
    exit 1
  }
}

# Power by group
# Every leaf cell but the SRAMs falls in one group for its dynamic power, and its leakage is
# counted by threshold voltage.
proc group_power {window} {
  set scene [sta::cmd_scene]
  array set power {
    gates 0.0 tree 0.0 tile_tree 0.0 running 0.0 stopped 0.0 logic 0.0 L 0.0 SL 0.0
  }
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match fakeram* $cell]} {
      continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leak
    set vt ""
    regexp {_([A-Z]+)$} $cell - vt
    if {[info exists power($vt)]} {
      set power($vt) [expr {$power($vt) + $leak}]
    }
    set name [get_full_name $inst]
    if {[string match ICG* $cell]} {
      set group gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      if {[lindex [get_property [get_pins $name/CLK] activity] 0] > 0.0} {
        set group running
      } else {
        set group stopped
      }
    } elseif {[regexp {^(BUF|INV|HB)} $cell]
              && [get_property [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] clocks] ne ""} {
      if {[regexp {^u_tile_[0-9]+/} $name]} {
        set group tile_tree
      } else {
        set group tree
      }
    } else {
      set group logic
    }
    set power($group) [expr {$power($group) + $internal + $switching}]
  }
  foreach {group label} {
    L "leakage of LVT cells"
    SL "leakage of SLVT cells"
    tree "clock tree buffers at the top, dynamic"
    tile_tree "clock tree buffers in the tiles, dynamic"
    gates "clock gates, dynamic"
    running "flip-flops with a running clock, dynamic"
    stopped "flip-flops with a stopped clock, dynamic"
    logic "other logic, dynamic"
  } {
    puts [format "%s group: %-44s %9.3f uW" $window $label [expr {$power($group) * 1e6}]]
  }
}

# Load window
read_activity load $::env(POWER_LOAD_SAIF)
check_clocks load $::env(POWER_LOAD_CLOCKS)
report_power > $::env(POWER_REPORT).load
set load [cell_power load]
group_power load

# Idle window
read_activity idle $::env(POWER_IDLE_SAIF)
check_clocks idle $::env(POWER_IDLE_CLOCKS)
report_power > $::env(POWER_REPORT).idle
set idle [cell_power idle]
group_power idle

# Idle power by unit
# Each leaf cell is counted under its first two levels of hierarchy, with clock gates and
# flip-flops apart from the rest, and its leakage apart from its dynamic power.
set scene [sta::cmd_scene]
array set dynamic {}
array set leakage {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    continue
  }
  # The routed netlists are flat, and their copies for OpenSTA keep the RTL's instance and
  # generate names (u_, g_) as dots in the leaf names. A cell that the flow named after a net,
  # such as a clock buffer, stays with its parent.
  set levels [split [get_full_name $inst] /]
  set path [lrange $levels 0 end-1]
  foreach level [lrange [split [lindex $levels end] .] 0 end-1] {
    if {![regexp {^[ug]_} $level]} {
      break
    }
    lappend path $level
  }
  set unit [join [lrange $path 0 1] /]
  if {$unit eq ""} {
    set unit (top)
  }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} $cell]} {
    set key "$unit registers"
  } else {
    set key "$unit logic"
  }
  lassign [sta::instance_power $inst $scene] internal switching leak
  if {![info exists dynamic($key)]} {
    set dynamic($key) 0.0
    set leakage($key) 0.0
  }
  set dynamic($key) [expr {$dynamic($key) + $internal + $switching}]
  set leakage($key) [expr {$leakage($key) + $leak}]
}
set report [open $::env(POWER_REPORT) w]
puts $report [format "%-36s %-10s %14s %14s %8s" unit cells "dynamic (uW)" "leakage (uW)" share]
foreach key [lsort [array names dynamic]] {
  lassign $key unit kind
  puts $report [format "%-36s %-10s %14.3f %14.3f %7.1f%%" $unit $kind \
    [expr {$dynamic($key) * 1e6}] [expr {$leakage($key) * 1e6}] \
    [expr {100.0 * ($dynamic($key) + $leakage($key)) / $idle}]]
}
close $report

# Ratio
set ratio [expr {$idle / $load}]
puts [format "load %.3f mW, idle %.3f mW, ratio %.4f" [expr {$load * 1e3}] [expr {$idle * 1e3}] $ratio]
if {$ratio <= 0.15} {
  puts [format "POWER PASS ratio %.4f, limit 0.15" $ratio]
} else {
  puts [format "POWER FAIL ratio %.4f, limit 0.15" $ratio]
}
