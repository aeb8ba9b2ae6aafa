current_design ebr_top

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the muon memory has a typical view only, so its arcs carry 10% more
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, 40% of the clock on each side, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# sector streams, muons, lanes, scan enable and chains 0 to 7 on clk_core
set core_inputs [get_ports {sec* mu_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {lane* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port and chain 8 on clk_cfg
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata* scan_out[8]}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets
# rst_core_n is asynchronous at the pin and enters only through its synchronizer, so the path keeps
# the functional mode's bound
set_max_delay -ignore_clock_latency 613 -from [get_ports rst_core_n] \
  -to [get_pins u_reset_ctrl.u_core_sync.stage1*/D]
# a synchronizer input has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n alike, through the clk_cfg synchronizer
set_max_delay -ignore_clock_latency 613 -from [get_ports rst_cfg_n] \
  -to [get_pins u_reset_ctrl.u_cfg_sync.stage1*/D]
# a synchronizer input has no hold check
set_false_path -hold -from [get_ports rst_cfg_n]

# register port crossings keep the functional mode's bounds, and none has a hold check
set cfg_request_sync [get_pins u_reg_block.u_request_sync.stage1*/D]
set core_acknowledge_sync [get_pins u_cfg_port.u_acknowledge_sync.stage1*/D]
set core_ready_sync [get_pins u_cfg_port.u_ready_sync.stage1*/D]
set held_access [get_cells {u_cfg_port.request_write* u_cfg_port.request_address* u_cfg_port.request_low* u_cfg_port.request_high*}]
set held_response [get_cells {u_reg_block.response_error* u_reg_block.response_data*}]

# request into the core synchronizer
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_cfg] -to $cfg_request_sync
# the request has no hold check into its synchronizer
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_request_sync
# write flag, address and write data, held by clk_cfg registers while the request is high
set_max_delay -ignore_clock_latency 943 -from $held_access -to [get_clocks clk_core]
# the held access has no hold check
set_false_path -hold -from $held_access -to [get_clocks clk_core]
# acknowledge into the clk_cfg synchronizer
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_core] -to $core_acknowledge_sync
# the acknowledge has no hold check into its synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $core_acknowledge_sync
# core_ready into the clk_cfg synchronizer
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_core] -to $core_ready_sync
# core_ready has no hold check into its synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $core_ready_sync
# error flag and read data, held by core registers while the acknowledge is high
set_max_delay -ignore_clock_latency 943 -from $held_response -to [get_clocks clk_cfg]
# the held response has no hold check
set_false_path -hold -from $held_response -to [get_clocks clk_cfg]
