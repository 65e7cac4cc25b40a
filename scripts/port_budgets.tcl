# Each tile port group's side of the period at the slow corner, on a sign-off run's layout

# Layout, views and extraction of the sign-off session
namespace eval ::so {}
set session [open [file join $::env(PORT_BUDGET_RUN) timing func SS sta.tcl]]
foreach line [split [read $session] \n] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $session
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# Constraints as sign-off reads them
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PORT_BUDGET_SDC)
set_propagated_clock [all_clocks]

set input_groups {rst_n wake tile_id syn_ xrs_ xsq_ seq_cmd seq_arg seq_mirror_ cor_ready cfg_req_valid cfg_req_op cfg_req_addr cfg_req_wdata cfg_distance}
set output_groups {xrq_ xss_ seq_idle seq_full seq_ended seq_queued seq_odd seq_classes seq_seam_ cor_valid cor_data cfg_rsp_}

if {$::env(PORT_BUDGET_LEVEL) eq "tile"} {
  # The outside's delays go to 0, so the period less the slack is the tile's side, uncertainty
  # and the port registers' clock offset from the mean included.
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 0 [all_outputs]
  foreach group $input_groups {
    foreach path [find_timing_paths -from [get_ports ${group}*] -path_delay max -group_path_count 1] {
      puts [format "PORT_SIDE tile in  %-14s %7.1f ps  %s" $group [expr {1000.0 - [$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
  foreach group $output_groups {
    foreach path [find_timing_paths -to [get_ports ${group}*] -path_delay max -group_path_count 1] {
      puts [format "PORT_SIDE tile out %-14s %7.1f ps  %s" $group [expr {1000.0 - [$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
} else {
  # The worst path through each group's pins over all eight tiles, for scripts/port_budgets.py
  foreach group [concat $input_groups $output_groups] {
    if {$group eq "tile_id"} {
      continue
    }
    puts "PORT_GROUP $group"
    report_checks -through [get_pins u_tile_*/${group}*] -path_delay max -format full_clock_expanded -digits 1 -group_path_count 1
  }
}
puts "PORT_BUDGETS DONE"
