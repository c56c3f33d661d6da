kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.8

[timing]
max_delay_ns = 0.671

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.671
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["key_*"]
modes = ["func"]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["hdr_*", "key_*", "cfg_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_key_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 9

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 243200
