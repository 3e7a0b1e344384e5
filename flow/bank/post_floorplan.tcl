source $::env(COMMON_FLOW_DIR)/scan.tcl

# scan flops ahead of the grid
swap_scan_flops scan_en

# pins
# Every signal pin sits on the south edge, the one that faces the top's band, over
# the logic region. The clock takes the inner (east) corner, the returns stand next
# to it toward the reorder buffer, the requests follow toward the macro column, and
# the slow control and test pins lie furthest west. Pins alternate between Metal2
# and Metal4 at two tracks each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set track 0.48
set pitch [expr {2 * $track}]
set die_east [expr {double([$die xMax]) / $dbu}]

set groups {
  {scan_en test_mode scan_in[*] scan_out[*]}
  {rst_n blk_time[*]}
  {req_valid req_write req_addr[*] req_tag[*] req_wid[*] req_data[*]}
  {req_credit wr_done wr_id[*]}
  {ret_valid ret_tag[*] ret_data[*]}
}
set pins {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend pins {*}[lsort -dictionary $names]
  }
}

set clock_x [expr {floor(($die_east - 5.0) / $track) * $track}]
set first_x [expr {$clock_x - 6 * $pitch - ([llength $pins] - 1) * $pitch}]
set x $first_x
set layers {Metal2 Metal4}
set index 0
foreach pin $pins {
  place_pin -pin_name $pin -layer [lindex $layers [expr {$index % 2}]] \
    -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr index
}
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary

# the pin row must stay over the logic region, east of the macro column and its halo
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set macro_width [expr {double([[[lindex [find_macros] 0] getMaster] getWidth]) / $dbu}]
set logic_west [expr {$core_west + $macro_width + [lindex $::env(MACRO_PLACE_HALO) 0]}]
if {$first_x < $logic_west} {
  utl::error FLW 922 [format "pins: the pin row starts at x = %.2f um, west of the logic region at %.2f um" $first_x $logic_west]
}
utl::info FLW 920 [format "pins: %d on the south edge from x = %.2f to %.2f um" \
  [expr {[llength $pins] + 1}] $first_x $clock_x]

# a port left out of the groups stops the flow
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "pins: port [$port getName] has no place"
  }
}
