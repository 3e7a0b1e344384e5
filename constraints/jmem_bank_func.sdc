source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 8.47 [get_ports clk]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# request channel from the issue stage
# The top's issue decision and crossbar drive these pins in the same cycle that the
# request register at the pins captures them, so the top takes 6.8 ns. The 1.67 ns
# left to the partition cover its input buffer, setup, uncertainty and the spread of
# the port registers around the mean arrival.
set request_inputs [get_ports {req_valid req_write req_addr[*] req_tag[*] req_wid[*] req_data[*]}]
set_input_delay {*}$outside -max 6.8 $request_inputs
set_input_delay {*}$outside -min 0.0 $request_inputs

# return to the reorder buffer
# The return register sits at the pins and the reorder buffer decodes ret_tag and
# writes the selected entry in the next cycle, so the top takes 6.0 ns.
set return_outputs [get_ports {ret_valid ret_tag[*] ret_data[*]}]
set_output_delay {*}$outside -max 6.0 $return_outputs
set_output_delay {*}$outside -min 0.0 $return_outputs

# write acknowledge and credit, registered at both ends
set acknowledge_outputs [get_ports {req_credit wr_done wr_id[*]}]
set_output_delay {*}$outside -max 3.388 $acknowledge_outputs
set_output_delay {*}$outside -min 0.0 $acknowledge_outputs

# reset and block time from top registers
set control_inputs [get_ports {rst_n blk_time[*]}]
set_input_delay {*}$outside -max 3.388 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# test pins
# scan_en and test_mode stay free here, so that the flow also repairs the shift paths
# with this file.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.388 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.388 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
