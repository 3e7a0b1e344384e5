source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/bank_min_views.tcl
read_db $::env(HOLD_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/set_rc.tcl

# Hold after the tree on a sign-off SDC, one mode and one corner a session, as sign-off
# times them. With both corners loaded, aclk takes the slow corner's latency up to its
# gate at the fast corner too, so the tree's own repair leaves hold between clk and aclk
# out (flow_cts.sdc); the shift mode's input holds are seen only on its own SDC. Delay
# cells go in before global routing, so they are routed with the rest.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 977 "hold: one corner a session, not $corner"
}
set mode [file rootname [file tail $::env(HOLD_SDC)]]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# paths that the tree's repair did not time
# Only one corner is loaded, so a delay cell here could break setup at the other corner
# unseen. The session therefore repairs only what the tree's repair on both corners left
# out: hold between clk and aclk in the functional mode, and hold from the input ports
# in shift mode. These exceptions live in this session alone.
if {$mode eq "jmem_func"} {
  foreach clock {clk aclk} {
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
  }
} else {
  set_false_path -hold -from [all_registers]
}
estimate_parasitics -placement
utl::info FLW 978 [format "hold: %s %s before, setup %.3f ns, hold %.3f ns" \
  $mode $corner [worst_slack -max] [worst_slack -min]]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}

# new and resized cells legalized around the rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
global_connect
check_placement -verbose

estimate_parasitics -placement
utl::info FLW 979 [format "hold: %s %s after, setup %.3f ns, hold %.3f ns, %d cells new" \
  $mode $corner [worst_slack -max] [worst_slack -min] \
  [expr {[llength [$block getInsts]] - [dict size $masters]}]]
report_checks -path_delay min -group_path_count 3 -digits 3
write_db $::env(HOLD_DB)
