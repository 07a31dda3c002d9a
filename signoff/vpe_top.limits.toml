kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# register clock
[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# tone-vector streams
[[timing.port]]
name = ["ds_in_*", "ds_out_*", "us_in_*", "us_out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

# error stream
[[timing.port]]
name = ["err_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput
[[goal]]
figure = "tone_interval_times_mac_cells"
value = "bench_tone_interval_cycles * bench_mac_cells"
max = 4.0

[[goal]]
figure = "update_interval_times_mac_cells"
value = "bench_update_interval_cycles * bench_mac_cells"
max = 48.0

[[goal]]
figure = "bench_mac_cells"
min = 2.0
max = 4.0
