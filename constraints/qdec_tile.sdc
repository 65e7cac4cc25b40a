# Decoder tile constraints, in ps and fF

# Mode
# Sign-off names the mode. The flow times func with scan_en left free, so that the shift paths
# also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# core_clk and shift_clk
if {$mode eq "shift"} {
  set core_clock shift_clk
  set core_period 10000
} else {
  set core_clock core_clk
  set core_period 1000
}
create_clock -name $core_clock -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $core_clock]
set_clock_uncertainty -hold 8 [get_clocks $core_clock]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan enable
if {$mode eq "func"} {
  # Functional mode never shifts, so scan_en stays low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high through the whole chain load.
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tile ports
# The top's spine station registers the far end of every port path, and the tile keeps its own
# side to 35% of the period (port register clock offset, pin buffer, clock-to-output or setup).
# The top gets the other 65% for the wire from the station to the farthest tile pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set top_side [expr {0.65 * $core_period}]
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_input_delay {*}$outside -max $top_side $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $top_side $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Enables with no port register
# cor_ready and cfg_req_valid load the enables of whole words, and wake the root clock gate,
# before any register, so the tile keeps 45% for these three.
set enable_inputs [get_ports {cor_ready cfg_req_valid wake}]
set_input_delay {*}$outside -max [expr {0.55 * $core_period}] $enable_inputs

# Scan enable
# scan_en reaches every scan flip-flop and clock gate through a tree of some 7,000 loads, which
# the flow times only to repair hold on the shift paths, so the tile keeps 65% for it.
set_input_delay {*}$outside -max [expr {0.35 * $core_period}] [get_ports scan_en]

# Tile number
# tile_id is tied at the top and never switches, so the top's side is a tie cell and gets 20%.
set_input_delay {*}$outside -max [expr {0.20 * $core_period}] [get_ports tile_id*]
