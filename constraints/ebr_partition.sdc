current_design ebr_partition

# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan_en is low in functional operation; the shift mode times it as an input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the bank macro has a typical view only, so its arcs carry 10% more
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port environment
# The timing views for the top leave the driving cell out, because
# write_timing_model would count it into every arc.
if { ![info exists ::timing_views] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# each lane pin drives the top's first leg, up to 27.8 fF (run 013's wire
# from u_part0 round u_part2)
set_load 30 [get_ports lane_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# broadcast
set broadcast [get_ports {brd_data* brd_region* brd_event}]
set_input_delay {*}$outside -max 330 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# register bus
set register_bus [get_ports {reg_addr* reg_read reg_snapshot}]
set_input_delay {*}$outside -max 330 $register_bus
set_input_delay {*}$outside -min 0 $register_bus
set_output_delay {*}$outside -max 470 [get_ports reg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports reg_rdata*]

# lanes
set_output_delay {*}$outside -max 470 [get_ports lane_*]
set_output_delay {*}$outside -min 0 [get_ports lane_*]

# reset and test
set_input_delay {*}$outside -max 330 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
