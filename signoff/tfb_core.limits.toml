kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[goal]]
figure = "bench_cycles_per_bunch"
max = 3.0

[[goal]]
figure = "bench_kick_latency_cycles"
max = 10

# Outline from four partitions at 52% utilization, 30 um channels and the top region
[[goal]]
figure = "die_area_um2"
max = 6720000
