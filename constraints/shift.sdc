# Scan shift mode constraints

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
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

# scan_en is left free, so this mode times the shift paths (scan_en high), the capture paths at the shift clock
# (scan_en low) and the switching of scan_en itself, from its port to the SE pin of every scan flop and clock gate.
# The functional mode holds scan_en at 0 (func.sdc).

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_period 10000
set port_budget [expr {0.4 * $shift_period}]

# clk_core ports and chains 0 to 7
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n sl_valid sl_data[*] vi_valid vi_index[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {sl_ready vi_ready res_valid res_potential[*] res_influence[*] res_curvature[*] res_tag[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# clk_cfg ports and chain 8
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {rst_cfg_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_input_delay {*}$cfg_edge -max $port_budget $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# The scan enable reaches the flops of both domains, so it is timed against both clocks with the budget of the other
# ports: setup and hold of its switching at every SE pin
set_input_delay {*}$cfg_edge -max $port_budget -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_edge -min 0 -add_delay [get_ports scan_en]

# Crossings between clk_core and clk_cfg
# The clocks stay asynchronous in shift. Paths from clk_cfg into clk_core are bounded by one clk_core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] $shift_period
# The return direction keeps the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] $shift_period
# The clocks are asynchronous, so a hold check between them has no meaning. The bounds above stay.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Same for the return direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
