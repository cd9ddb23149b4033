# SNOWCAP-MRF 1.25 GHz grade sign-off configuration

include = ["signoff/snowcap_mrf_fast.limits.toml", "signoff/snowcap_mrf.shared.toml"]

design = "design_fast.json"

# The layout comes from the flow variant named here: fast from make final, fast_eco from make eco
# (signoff run ... -D layout=fast_eco).
[vars]
layout = "fast"

[files]
synth = "build/flow/results/asap7/snowcap_mrf/fast/1_2_yosys.v"
odb = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.odb"
gds = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clock tree of clk_core with release 2.0's bars, on sign-off's own clock figures (the project's clock report measures
# the targets at SS, TT and FF)
[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
max = 0.260

[[goal]]
figure = "clock_skew_ns"
max = 0.040

# Latency constant on every index
[[goal]]
figure = "latency_spread"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# 26 cycles a voxel at one lane
[[goal]]
figure = "bench_voxel_interval"
max = 26.0

# Workload power: the cells at most 0.963 nJ a voxel (46.2 mW at 800 ps), and the specification's 20.8 mW of SRAM
# power on top
[[goal]]
figure = "cell_power_mw"
value = "power_mw - 20.8"
max = 46.2

[[goal]]
figure = "power_mw"
max = 67.0
