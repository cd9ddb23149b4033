# SNOWCAP-MRF compact derivative sign-off configuration

include = ["signoff/snowcap_mrf_compact.limits.toml", "signoff/snowcap_mrf.common.toml", "signoff/snowcap_mrf.shared.toml"]

# The derivative implements release 2.0's synthesized netlist again: compact from make final, compact_eco from make eco
# (signoff run ... -D layout=compact_eco).
[vars]
layout = "compact"

[files]
synth = "build/flow/results/asap7/snowcap_mrf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.odb"
gds = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.gds"

# Clock tree of clk_core, on sign-off's own clock figures, with release 2.0's bars (the project's clock report measures
# the targets at SS, TT and FF)
[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
max = 0.260

[[goal]]
figure = "clock_skew_ns"
max = 0.040

# Workload power at most release 2.0's 58.17 mW (run r2s)
[[goal]]
figure = "power_mw"
max = 58.17
