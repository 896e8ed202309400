source /opt/signoff/sdc.tcl

# CLOCK
set period 941.176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# test_mode reaches nothing here, since the partition has no reset synchronizer. The place
# and route flow sets RXFE_SCAN_FREE and leaves scan_en free, so that hold repair also
# covers the scan paths that shift mode times.
if {![info exists ::env(RXFE_SCAN_FREE)]} {
  # functional mode: no shifting, and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
}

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

# BOUNDARY
# Both sides register the boundary and each keeps 40% of the period for itself, so the
# outside takes 60%: the top's own 40% and 20% for the wire across.
set outside [at_mean_arrival clk]
set boundary [expr {ceil(0.6 * $period)}]

set stream_in [get_ports {in_data[*] in_valid in_block_start}]
set_input_delay {*}$outside -max $boundary $stream_in
set_input_delay {*}$outside -min 0 $stream_in

set stream_out [get_ports {out_data[*] out_valid out_block_start}]
set_output_delay {*}$outside -max $boundary $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# REGISTER BUS AND RESET
set request [get_ports {rst_n reg_valid reg_sel reg_write reg_addr[*] reg_wdata[*] reg_wstrb reg_last}]
set_input_delay {*}$outside -max $boundary $request
set_input_delay {*}$outside -min 0 $request

set response [get_ports {reg_ready reg_rdata[*] reg_error}]
set_output_delay {*}$outside -max $boundary $response
set_output_delay {*}$outside -min 0 $response

# SCAN
# The chains idle in this mode and keep the boundary budget.
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
