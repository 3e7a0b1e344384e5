source /opt/signoff/sdc.tcl

# shift clock
create_clock -name scan_clk -period 40.0 [get_ports clk]

# shift mode
# test_mode is held high for the whole of this mode, so the reset synchronizers are
# bypassed. scan_en stays an input with the budget of every port below: with it high,
# every clock gate passes the clock and every flop takes its scan input, and its setup
# and hold to every scan flop, clock gate and partition pin are timed here.
set_case_analysis 1 [get_ports test_mode]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port at 40% of the shift period
set shift_outside [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -max 16.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
set_output_delay {*}$shift_outside -max 16.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]
