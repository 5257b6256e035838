kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
# 2% of the supply at 1.25 times the heavier workload
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks, all modes first
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core clock of the 133 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["link_clk", "link_out_clk"]
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# interface budgets hold wherever the interfaces run at speed: func and bist

# pixel bus, against its forwarded clock
[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_sof"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

# link input
[[timing.port]]
name = ["link_in_data*", "link_in_valid"]
modes = ["func", "bist"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"

# link output, each edge of the forwarded clock
[[timing.port]]
name = ["link_out_data*", "link_out_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
both_edges = true
load_ff = 5000

# other ports, and every port in shift and capture
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput and test time
[[goal]]
figure = "bench_extract_words_per_cycle"
min = 0.95

[[goal]]
figure = "bench_link_utilization_pct"
min = 90

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# outline at RTL freeze: 52% core utilization gave a die of 6,761 x 1,587 um
[[goal]]
figure = "die_area_um2"
min = 10700000
max = 10730000
