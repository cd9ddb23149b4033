# Functional mode constraints of the 1.25 GHz grade

# Clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan shift is timed in its own mode, so the scan multiplexers stay on the functional input here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views are written without the driver, because the model would count it into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# clk_core interfaces
set core_edge [at_mean_arrival clk_core]
set core_period 800

# Slice load
set_input_delay {*}$core_edge -max 400 [get_ports {sl_valid sl_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {sl_valid sl_data[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports sl_ready]
set_output_delay {*}$core_edge -min 0 [get_ports sl_ready]

# Voxel issue
set_input_delay {*}$core_edge -max 320 [get_ports {vi_valid vi_index[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {vi_valid vi_index[*]}]
set_output_delay {*}$core_edge -max 320 [get_ports vi_ready]
set_output_delay {*}$core_edge -min 0 [get_ports vi_ready]

# Results
set result_ports [get_ports {res_valid res_potential[*] res_influence[*] res_curvature[*] res_tag[*]}]
set_output_delay {*}$core_edge -max 320 $result_ports
set_output_delay {*}$core_edge -min 0 $result_ports

# Reset and scan chains 0 to 7
set core_side_inputs [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_side_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_side_inputs
set_input_delay {*}$core_edge -min 0 $core_side_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_side_outputs
set_output_delay {*}$core_edge -min 0 $core_side_outputs

# clk_cfg interfaces
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_period 10000

# Configuration port
set_input_delay {*}$cfg_edge -max 4500 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_edge -max 4500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Reset and scan chain 8
set_input_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] [get_ports {rst_cfg_n scan_in[8]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {rst_cfg_n scan_in[8]}]
set_output_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[8]}]

# Crossings between clk_core and clk_cfg
# Request, address and data from clk_cfg must settle within one clk_core period, before the synchronized request samples them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] $core_period
# Acknowledge and read data towards clk_cfg keep the same bound, well inside the clk_cfg period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] $core_period
# The clocks are asynchronous, so a hold check between them has no meaning. The bounds above stay.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same for the return direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
