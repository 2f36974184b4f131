kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.81
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
against = "mean"

[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]
against = "mean"

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 3.1]
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[goal]]
figure = "bench_throughput_words_per_cycle"
min = 7.99

[[goal]]
figure = "die_area_um2"
max = 7000000
