source /opt/signoff/sdc.tcl

# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# shift mode: every scan flop takes SI and every clock gate is open (test_mode reaches nothing here)
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram Liberty is typical only, so its arcs carry 10%.
set macros [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN
# The chains run straight to the top's scan pins, so the outside takes 60% of the shift
# period: the tester's 40% and 20% for the wire across the top.
set outside [at_mean_arrival clk]
set boundary [expr {ceil(0.6 * $period)}]
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# BOUNDARY
# The data and register bus ports keep the same 60% share at the shift clock.
set data_in [get_ports {in_data[*] in_valid in_block_start rst_n reg_valid reg_sel reg_write reg_addr[*] reg_wdata[*] reg_wstrb reg_last}]
set_input_delay {*}$outside -max $boundary $data_in
set_input_delay {*}$outside -min 0 $data_in
set data_out [get_ports {out_data[*] out_valid out_block_start reg_ready reg_rdata[*] reg_error}]
set_output_delay {*}$outside -max $boundary $data_out
set_output_delay {*}$outside -min 0 $data_out
