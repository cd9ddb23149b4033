# SNOWCAP-MRF sign-off settings shared by every configuration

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

# The shift mode times rst_core_n as a clk_core input, so its path into clk_cfg is a crossing there too
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["shift"]
reason = "the shift constraints time rst_core_n against clk_core, and it enters clk_cfg only through the two-flop synchronizer of CFG_STATUS; the search holds scan_en at 0, as in the functional mode"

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

# Registers that synthesis renames or merges
[[retimed]]
registers = ["u_window.fill*", "u_window.captured*", "u_window.held_buffer*", "u_window.window_voxel*", "u_window.read_lock*"]
reason = "the frontend flattens the window's unpacked register arrays into vectors, so their bits no longer carry the RTL's names"

[[retimed]]
registers = ["issue_prev_buffer*", "u_issue.check_prev_stream*", "u_issue.vi_ready", "u_slice_buffer.g_ram*", "u_slice_buffer.ram_enable*", "u_slice_buffer.ram_write*", "u_accumulator.tree_influence*"]
reason = "synthesis merges registers that always hold equal values, such as the address copies of the four slice SRAMs, and keeps one name for each group"
