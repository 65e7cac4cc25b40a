# Decoder top-level constraints, in ps and fF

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

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% each way. Their cells are loaded
# only when the tiles are timed flat, not against the tile's own Liberty.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Scan enable
if {$mode eq "func"} {
  # Functional mode never shifts, so scan_en stays low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high through the whole chain load.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that hold repair covers the shift paths. scan_en is held
  # steady in both modes and changes only between shift and capture, several shift periods
  # apart, so the flow drops its setup check at the core period rather than buffering its
  # fanout of about 10,000 scan flip-flops to 1 ns. Sign-off never sees this exception.
  set_false_path -setup -from [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set apb_outside [at_mean_arrival apb_clk]

# Detection events
set_input_delay {*}$core_outside -max 500 [get_ports {det_valid det_data[*] det_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {det_valid det_data[*] det_last}]
set_output_delay {*}$core_outside -max 500 [get_ports det_ready]
set_output_delay {*}$core_outside -min 0 [get_ports det_ready]

# Heralds
set_input_delay {*}$core_outside -max 450 [get_ports {her_valid her_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {her_valid her_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports her_ready]
set_output_delay {*}$core_outside -min 0 [get_ports her_ready]

# Corrections
set_input_delay {*}$core_outside -max 400 [get_ports cor_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cor_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {cor_valid cor_data[*] cor_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {cor_valid cor_data[*] cor_last}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Chains 0 to 7 run on clk and chain 8 on pclk. Each end, and scan_en, gets 35% of the 10 ns
# shift period in every mode.
set scan_budget 3500
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

if {$mode ne "shift"} {
  # Chains 0 to 7 shift only in shift mode, where these ports are timed at the shift period.
  # In func scan_en is 0 by case analysis, so every flip-flop that scan_in reaches takes its D
  # input and none captures scan_in: scripts/scan_paths.py shows on the routed netlists that
  # each of these inputs reaches only scan inputs of scan flip-flops whose scan enable is
  # scan_en through buffers. The tester samples scan_out only while scan_en is high, at the
  # shift clock. We drop both ends' setup checks against the core period and keep their hold
  # checks. The flow, which leaves scan_en free, takes the same exceptions, since shift is
  # timed at its own period.
  set_false_path -setup -from $core_scan_in
  set_false_path -setup -to $core_scan_out
}

set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Asynchronous resets
# rst_n and presetn are asserted at any time and pass a two-stage synchronizer in their own
# domain, so we bound the wire to the first stage to one core period and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 1000
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake
# The request and acknowledge levels cross through two-stage synchronizers, and the address,
# write data and read data they guard are held stable for the whole handshake. We bound every
# crossing to one core period and drop hold, which the handshake does not need.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks $core_clock] 1000
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks apb_clk] 1000
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks apb_clk]
