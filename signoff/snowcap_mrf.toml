# SNOWCAP-MRF sign-off configuration

include = "signoff/snowcap_mrf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/snowcap_mrf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snowcap_mrf/base/6_final.odb"
gds = "build/flow/results/asap7/snowcap_mrf/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so equivalence compares the functional mode"

# Raw resets reach only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each raw reset enters its domain through a reset synchronizer, and rst_core_n also through a synchronizer in clk_cfg for CFG_STATUS"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.request", "u_config_core.acknowledge"]
reason = "four-phase request and acknowledge, each a level held until the other side answers, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config_port.request_write", "u_config_port.request_weight", "u_config_port.request_address", "u_config_port.request_data"]
reason = "held in clk_cfg from launch until the acknowledge returns, and taken in clk_core only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.read_data"]
reason = "held in clk_core from execution until the request falls, and taken in clk_cfg only when the synchronized acknowledge is seen"
