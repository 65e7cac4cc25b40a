# Decoder tile, one hardened partition placed eight times.
# Planned size about 48,000 cells, from the first synthesis at LANES = 8; the setting is twice that.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
