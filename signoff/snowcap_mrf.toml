# SNOWCAP-MRF sign-off configuration

include = ["signoff/snowcap_mrf.limits.toml", "signoff/snowcap_mrf.common.toml"]
design = "design.json"

# The layout comes from the flow variant named here: base from make final, base_eco from make eco
# (signoff run ... -D layout=base_eco).
[vars]
layout = "base"

[files]
synth = "build/flow/results/asap7/snowcap_mrf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.odb"
gds = "build/flow/results/asap7/snowcap_mrf/$layout/6_final.gds"
