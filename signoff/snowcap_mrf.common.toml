# SNOWCAP-MRF sign-off settings shared by release 2.0 and the compact derivative

design = "design.json"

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

# Registers that synthesis renames or merges
[[retimed]]
registers = ["u_window.fill*", "u_window.captured*", "u_window.held_buffer*", "u_window.window_voxel*", "u_window.read_lock*"]
reason = "the frontend flattens the window's unpacked register arrays into vectors, so their bits no longer carry the RTL's names"

[[retimed]]
registers = ["g_lane[0].u_lane.u_log2.c0_s2*", "g_lane[0].u_lane.u_log2.c1_s2*", "g_lane[0].u_lane.u_log2.c2_offset_s2*"]
reason = "synthesis merges the segment address register into the log2 coefficient ROM, whose output registers (u_log2.c0, c1, c2) take their place"

[[retimed]]
registers = ["issue_prev_buffer*", "u_issue.check_prev_stream*", "u_issue.vi_ready", "u_slice_buffer.g_ram*", "u_slice_buffer.ram_enable*", "u_slice_buffer.ram_write*", "u_accumulator.tree_influence*"]
reason = "synthesis merges registers that always hold equal values, such as the address copies of the four slice SRAMs, and keeps one name for each group"

[[retimed]]
registers = ["g_lane[0].u_lane.log2_u_s5*", "g_lane[0].u_lane.g_exponent_s10*", "g_lane[0].u_lane.out_influence*", "g_lane[0].u_lane.u_exp2.part_high_s6*", "g_lane[0].u_lane.u_exp2.part_low_s6*", "g_lane[0].u_lane.u_exp2.g_mantissa_s10*", "g_lane[0].u_lane.u_recip.exponent_s11*", "g_lane[0].u_lane.u_recip.exponent_s12*", "g_lane[0].u_lane.u_recip.recip_s14*", "g_lane[0].u_lane.u_products.influence_s20*", "g_lane[0].u_lane.u_products.potential_s20*", "g_lane[0].u_lane.u_products.influence_low_s19*", "g_lane[0].u_lane.u_products.potential_shift_s19*", "g_lane[0].u_lane.u_weight.difference_s13*", "g_lane[0].u_lane.u_weight.difference_s14*", "g_lane[0].u_lane.u_weight.linear_low_s16*", "g_lane[0].u_lane.u_weight.square_high_s13*"]
reason = "synthesis removes constant bits and merges equal bits of these lane registers across stages, so they have no partner by name"
