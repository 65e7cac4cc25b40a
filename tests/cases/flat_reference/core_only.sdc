set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_front/u_herald_ingest/queue_row[1][1]$_DFFE_PP_/CLK}] [get_ports {det_valid}]
set_input_delay 0.500000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_front/u_herald_ingest/queue_row[1][1]$_DFFE_PP_/CLK}] [get_ports {det_valid}]
set_input_delay 4.000000 -clock [get_clocks {apb_clk}] -max -add_delay [get_ports {apb_psel}]
