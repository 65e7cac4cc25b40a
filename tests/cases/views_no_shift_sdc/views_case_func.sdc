current_design views_case
create_clock -name core_clk -period 1000.0000 [get_ports {clk}]
