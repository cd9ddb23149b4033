# SNOWCAP-MRF sign-off configuration

include = ["signoff/snowcap_mrf.limits.toml", "signoff/snowcap_mrf.common.toml", "signoff/snowcap_mrf.shared.toml"]

# The layout comes from the flow variant named here: base from make final, base_eco from make eco
# (signoff run ... -D layout=base_eco).
[vars]
layout = "base"

[files]
synth = "build/flow/results/asap7/snowcap_mrf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.odb"
gds = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.gds"

# Release 2.0 clock tree, on sign-off's own clock figures (the project's clock report measures the targets)
[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
max = 0.260

[[goal]]
figure = "clock_skew_ns"
max = 0.040

# clk_cfg within 10 ps of release 1.2 (165.9, 119.1 and 93.3 ps)
[[goal]]
figure = "clock_arrival_clk_cfg_func_SS_ns"
min = 0.1559
max = 0.1759

[[goal]]
figure = "clock_arrival_clk_cfg_func_TT_ns"
min = 0.1091
max = 0.1291

[[goal]]
figure = "clock_arrival_clk_cfg_func_FF_ns"
min = 0.0833
max = 0.1033

# Workload power below release 1.2's 60.15 mW
[[goal]]
figure = "power_mw"
max = 60.14
