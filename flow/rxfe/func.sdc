source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 941.176
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# MODE
# functional mode: rst_n goes through its synchronizer
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(RXFE_SCAN_FREE)]} {
  # and no shifting. The place and route flow sets RXFE_SCAN_FREE and leaves scan_en free,
  # so that hold repair also covers the scan paths that shift mode times.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram Liberty is typical only, so its arcs carry 10%.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ADC AND EQUALIZER
set core_outside [at_mean_arrival clk]
set adc [get_ports {in_data[*] in_valid in_block_start}]
set_input_delay {*}$core_outside -max 420 $adc
set_input_delay {*}$core_outside -min 0 $adc
set equalizer [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_outside -max 470 $equalizer
set_output_delay {*}$core_outside -min 0 $equalizer

# APB
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# SCAN
# The chains idle in this mode and keep the ADC and equalizer budgets, chains 0 to 8
# against clk and chain 9 against pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 420 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 420 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_outside -max 470 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]
# scan_en is 0 in this mode, so no flop selects its scan input. The partition views keep
# their scan arcs, and the 300 um from the west pins to the partitions would otherwise bind.
# Setup is cut and hold is still checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The tester reads scan_out only while shifting, so its setup is cut in this mode too.
set_false_path -setup -to [get_ports {scan_out[*]}]

# RESETS
# rst_n and presetn assert asynchronously and reach only the asynchronous pins of their
# reset synchronizers, so each is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# BRIDGE CROSSINGS
# The bridge is a two-flop synchronized four-phase handshake. The request and response
# fields are held stable while the synchronized request or acknowledge qualifies them,
# so each crossing needs only a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
