set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
if {![file readable $sdc]} {
  puts "HANDOFF FAIL: $level: $sdc is missing"
  puts "handoff-check $level sdc $mode done"
  exit 0
}

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# as at sign-off: the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
check_setup -verbose
puts "handoff-check $level sdc $mode: $sdc reads, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "handoff-check $level sdc $mode done"
