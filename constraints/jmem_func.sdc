source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 8.47 [get_ports clk]

# axi4-lite clock
# aclk is clk behind the clock gate whose enable comes straight from the aclk_en port
# register, so the gate is found from that register rather than by its instance name.
set aclk_en_register [get_fanout -from [get_ports aclk_en] -flat -endpoints_only -only_cells]
set aclk_gate_pin {}
foreach gate_pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"] {
  set starts [get_fanin -to $gate_pin -flat -startpoints_only -only_cells]
  if {[llength $starts] == 1 && [get_full_name $starts] eq [get_full_name $aclk_en_register]} {
    lappend aclk_gate_pin $gate_pin
  }
}
if {[llength $aclk_gate_pin] != 1} {
  error "expected one aclk clock gate behind the aclk_en register, found [llength $aclk_gate_pin]"
}
set aclk_source [get_pins -of_objects [get_cells -of_objects $aclk_gate_pin] -filter "lib_pin_name == GCLK"]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} $aclk_source

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set east_outputs [get_ports {nbr_valid nbr_data[*] nbr_slot[*] nbr_last nbr_empty}]
set other_outputs [get_ports -filter "direction == output" {rec_ready list_ready s_axil_* scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $east_outputs
set_load 0.020 $other_outputs

# east interface
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.4 [get_ports nbr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports nbr_ready]
set_output_delay {*}$core_outside -max 3.4 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# west record and list interfaces
set west_inputs [get_ports {rec_valid rec_index[*] rec_data[*] list_valid list_data[*] aclk_en}]
set west_outputs [get_ports {rec_ready list_ready}]
set_input_delay {*}$core_outside -max 4.2 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 4.2 $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# axi4-lite interface
set axi_outside [at_mean_arrival aclk]
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi_outside -max 7.6 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.6 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# resets
set_input_delay {*}$core_outside -max 3.388 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 6.776 [get_ports aresetn]
set_input_delay {*}$axi_outside -min 0.0 [get_ports aresetn]

# test pins
# Functional mode holds scan_en and test_mode low: the scan muxes pass functional data
# and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 3.388 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.388 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
