source $::env(TOP_FLOW)/plan.tcl

# Spreads a list of ports evenly along one die edge between two coordinates, on a
# 0.42 um (west, east) or 0.48 um (south) grid, alternating two layers so that
# neighbours on one layer stay at least two grid steps apart.
proc place_edge_pins {ports edge from to layers} {
  set count [llength $ports]
  set grid [expr {$edge eq "south" ? 0.48 : 0.42}]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach port $ports {
    set along [expr {round(($from + ($index + 0.5) * $step) / $grid) * $grid}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { place_pin -pin_name $port -layer $layer -location [list 0 $along] -pin_size {1.0 0.2} -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer $layer -location [list $::plan(die_x1) $along] -pin_size {1.0 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $layer -location [list $along 0] -pin_size {0.2 1.0} -force_to_die_boundary }
    }
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# west edge in the band, from the top: records, lists and the clock phase, then AXI4-Lite
set margin 8.0
set west_ports [concat [port_names rec_data*] [port_names rec_index*] [port_names {rec_valid rec_ready}] \
  [port_names list_*] [port_names aclk_en] [port_names s_axil_*]]
place_edge_pins [lreverse $west_ports] west [expr {$::plan(band_y0) + $margin}] [expr {$::plan(band_y1) - $margin}] {Metal3 Metal5}

# east edge in the band: predicted neighbours
set east_ports [concat [port_names nbr_data*] [port_names {nbr_slot* nbr_last nbr_empty nbr_valid nbr_ready}]]
place_edge_pins $east_ports east [expr {$::plan(band_y0) + $margin}] [expr {$::plan(band_y1) - $margin}] {Metal3 Metal5}

# clock and resets at the southwest corner, in the west channel
place_edge_pins {rst_n clk aresetn} south [expr {$::plan(core_x0) + 6.0}] [expr {$::plan(west_x) - 6.0}] {Metal2}

# test pins on the west edge just above the corner
set test_ports [concat [port_names {scan_en test_mode}] [port_names scan_in*] [port_names scan_out*]]
place_edge_pins $test_ports west [expr {$::plan(core_y0) + 10.0}] [expr {$::plan(core_y0) + 50.0}] {Metal3 Metal5}
