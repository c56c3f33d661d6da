kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.671
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 12900
