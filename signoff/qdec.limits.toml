# Decoder top level, with eight tiles.
# Planned size of the top's own logic about 44,000 cells, from its first synthesis; the setting is twice that.
kind = "block"
kit = "asap7"
cells = 88000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "her_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cor_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_round"
max = 1000

[[goal]]
figure = "bench_remote_latency_max"
max = 7

[[goal]]
figure = "remote_latency_spread"
value = "bench_remote_latency_max - bench_remote_latency_min"
max = 0

# Outline at RTL freeze: four 140.832 um tiles and three 11.664 um channels per row, input and
# merge columns, two 133.38 um tile rows and the spine, 663.12 x 331.56 um.
[[goal]]
figure = "die_area_um2"
max = 220000
