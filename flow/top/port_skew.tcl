# Clock of the top's port registers brought to the mean latency of the core clock

# Port budgets count from the mean clock arrival at the registers, and sign-off holds every
# register on a port path to that mean. The input and merge columns sit at the ends of the
# free tree, about 130 ps ahead of the mean at SS, so we put strings of buffers between their
# leaf buffers and their clock pins until each leaf's port registers are within 15 ps of it.
set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L
set tolerance 15e-12
# Buffer names start with ::port_skew_prefix (the ECO gives its own, since the tree's stay).
set prefix [expr {[info exists ::port_skew_prefix] ? $::port_skew_prefix : "port_skew"}]

proc slow_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk slow]} {
    return ""
  }
  return [dict get $found core_clk slow]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

# Registers reached from the ports through logic, forwards from inputs and backwards from outputs
proc port_registers {block names direction} {
  set found {}
  set frontier {}
  foreach name $names {
    lappend frontier [[$block findBTerm $name] getNet]
  }
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
          } else {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal]} {
                lappend next [$other getNet]
              }
            }
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
          } else {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal]} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers on the core clock's port paths
set inputs {det_valid det_last her_valid cor_ready}
set outputs {det_ready her_ready cor_valid cor_last}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend inputs "det_data\[$bit\]"
  lappend outputs "cor_data\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend inputs "her_data\[$bit\]"
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
}
set port_insts [dict merge [port_registers $block $inputs forward] [port_registers $block $outputs backward]]
set port_pins {}
dict for {name inst} $port_insts {
  dict set port_pins $name [get_pins "$name/CLK"]
}
utl::info FLW 61 "[dict size $port_pins] registers on the core clock's port paths"

for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]

  # Short registers by leaf net
  set leaves {}
  set latencies {}
  set places {}
  dict for {name pin} $port_pins {
    set latency [slow_latency $pin]
    if {$latency eq "" || $latency > $mean - $tolerance} {
      continue
    }
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $pin
    dict lappend places $leaf [$block findInst $name]
    dict lappend latencies $leaf $latency
  }
  utl::info FLW 60 [format "round %d: core clock mean %.0f ps, %d port registers on %d leaves more than 15 ps ahead" \
    $round [expr {$mean * 1e12}] [tcl::mathop::+ 0 {*}[lmap l [dict values $leaves] {llength $l}]] [dict size $leaves]]
  if {![dict size $leaves]} {
    break
  }

  set index 0
  dict for {leaf loads} $leaves {
    set values [dict get $latencies $leaf]
    set short [expr {$mean - [tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {max(1, int($short / 20e-12))}]
    set box [[lindex [dict get $places $leaf] 0] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
        -buffer_name ${prefix}_${round}_${index} -net_name ${prefix}_net_${round}_${index}
      incr index
    }
  }
  # The ECO keeps the extracted parasitics loaded and sets ::port_skew_parasitics to "".
  if {![info exists ::port_skew_parasitics]} {
    estimate_parasitics -placement
  } elseif {$::port_skew_parasitics ne ""} {
    estimate_parasitics $::port_skew_parasitics
  }
}
