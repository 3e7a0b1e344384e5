# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# slew and load limits, the record macros' output load among them
repair_design_helper

# record macro inputs
# The macros' data, mask and address inputs need up to 1.05 ns of hold at the slow
# corner. Each input that misses it gets a delay cell at its pin, so the cell's weak
# output drives a few microns and the long wire stays with the stronger driver. Inputs
# with less setup slack than the cell's slow delay are left to the repair below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell sg13g2_dlygate4sd3_1
set delay_setup 1.2
set inserted 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $::env(HOLD_SLACK_MARGIN) || $setup < $delay_setup} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name macro_hold_$inserted -net_name macro_hold_net_$inserted
  }
}
utl::info FLW 941 "cts: $inserted delay cells at record macro inputs"
detailed_placement

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# buffers added by the tree and repair join the supplies
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
