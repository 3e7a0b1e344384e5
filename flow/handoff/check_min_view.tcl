set work $::env(HANDOFF_WORK)
proc fail {message} {
  puts "HANDOFF FAIL: min view: $message"
}

# two views of one block, alike but for the delay of the clock-to-output arc
proc write_view {file name delay} {
  set stream [open $file w]
  puts $stream "library ($name) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1, pf);
  nom_voltage : 1.2;
  nom_temperature : 25;
  nom_process : 1;
  cell (block) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.001;
    }
    pin (d) {
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint (scalar) { values (\"0.3\"); }
        fall_constraint (scalar) { values (\"0.3\"); }
      }
      timing () {
        related_pin : \"clk\";
        timing_type : hold_rising;
        rise_constraint (scalar) { values (\"0.1\"); }
        fall_constraint (scalar) { values (\"0.1\"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : \"clk\";
        timing_type : rising_edge;
        cell_rise (scalar) { values (\"$delay\"); }
        cell_fall (scalar) { values (\"$delay\"); }
        rise_transition (scalar) { values (\"0.05\"); }
        fall_transition (scalar) { values (\"0.05\"); }
      }
    }
  }
}"
  close $stream
}
write_view $work/block_max.lib block_max 1.0
write_view $work/block_min.lib block_min 0.4
set stream [open $work/block_top.v w]
puts $stream "module block_top (clk, d, q);
  input clk, d;
  output q;
  block u_block (.clk(clk), .d(d), .q(q));
endmodule"
close $stream

# the max view first, as a parent reads them
read_liberty -max $work/block_max.lib
read_liberty -min $work/block_min.lib
read_verilog $work/block_top.v
link_design block_top
create_clock -name clk -period 10 [get_ports clk]
set_output_delay -clock clk -max 2.0 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]

# setup takes the max view's 1.0 ns, hold the min view's 0.4 ns
set setup [get_property [lindex [find_timing_paths -to [get_ports q] -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -to [get_ports q] -path_delay min] 0] slack]
puts [format "handoff-check min view: setup slack %.3f hold slack %.3f ns" $setup $hold]
if {abs($setup - 7.0) > 0.001} {
  fail [format "setup slack %.3f ns, where the max view's arc gives 7.000" $setup]
}
if {abs($hold - 0.4) > 0.001} {
  fail [format "hold slack %.3f ns, where the min view's arc gives 0.400" $hold]
}
puts "handoff-check min view done"
