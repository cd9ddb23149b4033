# SNOWCAP-MRF 1.25 GHz speed grade sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis, release 2.0's scaled by 889 / 800 and rounded up
[power]
macro_mw.fakeram_256x64 = 4.5
macro_mw.fakeram7_128x64 = 2.8

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Slice load from the far DMA, 50% of the clk_core period
[[timing.port]]
name = "sl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Voxel issue, 40% of the clk_core period
[[timing.port]]
name = "vi_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Results to the data-term engine, 40% of the clk_core period
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Configuration register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan pins, resets, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: one voxel per ceil(26 / lanes) cycles
[[goal]]
figure = "issue_interval_excess"
value = "bench_voxel_interval - 26.0 / bench_lanes"
max = 0.99

# Latency: 56 cycles at two lanes, moving one-for-one with the issue interval
[[goal]]
figure = "latency_excess"
value = "bench_latency_cycles - bench_voxel_interval"
max = 43

# Release 2.0's outline and pins: die 179.010 x 119.340 um, 3:2
[[goal]]
figure = "die_area_um2"
max = 21364

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
