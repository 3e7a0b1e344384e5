source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# setup paths after the hold cells
# The hold cells leave a few request inputs and one return output short of setup at
# the slow corner, behind single-strength buffers. On every path within 0.1 ns of
# failing, a delay cell becomes a buffer where the fast corner keeps 0.03 ns of hold
# without it, and the single-strength buffers are upsized. This runs on the extracted
# result of the hold round, since the nets that round adds have no parasitics in its
# own session.
proc failing_path_cells {} {
  with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
      -slack_max 0.1 -fields {input_pin} -digits 3
  }
  set cells {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/[A-Z]+\s+\((sg13g2_\w+)\)} $line -> inst master]} {
      lappend cells [list $inst $master]
    }
  }
  return [lsort -unique $cells]
}
# The path list holds 50 paths, so relief repeats until a pass finds nothing to relieve.
set relieved 0
set tried {}
for {set pass 0} {$pass < 10} {incr pass} {
  set found 0
  foreach cell [failing_path_cells] {
    lassign $cell inst master
    if {$master ne "sg13g2_dlygate4sd1_1" || $inst in $tried} continue
    lappend tried $inst
    incr found
    set instance [sta::find_instance $inst]
    replace_cell $instance sg13g2_buf_1
    set hold [get_property [sta::find_pin $inst/X] slack_min]
    if {$hold eq "" || $hold < 0.03} {
      replace_cell $instance sg13g2_dlygate4sd1_1
      continue
    }
    incr relieved
  }
  if {!$found} break
}

# A buffer behind a delay cell stays as it is. Upsized, it loaded that weak cell, and
# input paths ended up to 0.027 ns short after routing.
proc driven_by_delay_cell {inst} {
  set input [sta::find_pin $inst/A]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
  if {$driver eq ""} {
    return 0
  }
  return [string match sg13g2_dlygate* [get_property [get_cells -of_objects $driver] ref_name]]
}
set upsized 0
foreach cell [failing_path_cells] {
  lassign $cell inst master
  if {$master in {sg13g2_buf_1 sg13g2_buf_2} && ![driven_by_delay_cell $inst]} {
    replace_cell [sta::find_instance $inst] sg13g2_buf_4
    incr upsized
  }
}
utl::info FLW 968 "eco: $upsized buffers upsized, $relieved delay cells made buffers on setup paths"

# record macro outputs near their load limit
# The hold round moves cells and routes their nets again, which can lengthen a read
# data wire after that round judged it. A read data pin over 58 fF on the round's
# extraction gets a buffer at the pin, as in the hold round.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set load [sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max]
    if {$load <= 58e-15} continue
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
      -buffer_name read_buffer_$buffered -net_name read_net_$buffered
    utl::info FLW 943 [format "eco: buffer at %s/%s, %.1f fF" [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}]]
  }
}

# swapped cells are legalized alone, and their nets routed again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 969 "eco: $rerouted pins of swapped cells on nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_setup_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_setup_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr rounds
}
check_antennas
global_connect
write_db $::env(ECO_DB)
