# Baffin-DOA top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the top's own planned 12,000

[limits]
ir_drop_pct = 1.5              # the top's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5             # the asynchronous reset into its synchroniser

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# snapshot port, from the range-Doppler engine
[[timing.port]]
name = "snapshot_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# result port, to the interconnect bridge
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained update interval from the workload run
[[goal]]
figure = "bench_cycles_per_update"
max = 10.0

# outline at RTL freeze: 3916.08 x 1958.04 um, 2:1, top at 52%
[[goal]]
figure = "die_area_um2"
min = 7590000
max = 7668000
