# diodes on nets near the antenna rule
# The kit's deck measures the merged layout slightly above check_antennas:
# u_list_mem/net15067 of release 1.1 read 200.2 at Metal4 in the flat check and 199.57
# here. repair_antennas -ratio_margin leaves cumulative ratios alone (no violation found
# on that net at a margin of 20), so every cell input whose cumulative ratio without a
# diode comes within 5% of the rule gets a diode beside it, and its net is routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [file join $::env(REPORTS_DIR) antenna_margin_[pid].rpt]
check_antennas -verbose -report_file $report
set stream [open $report]
set near [dict create]
set gate ""
set cumulative 0.0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> gate]} {
    set gate [string map {\\ {}} $gate]
  } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} {
  } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]
            && $required > 0 && $required < 1000 && $cumulative > 0.95 * $required} {
    dict set near $gate $cumulative
  }
}
close $stream

set added 0
if {[dict size $near]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  dict for {gate ratio} $near {
    set iterm [$block findITerm $gate]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    while {[$block findInst margin_diode_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $diode_master margin_diode_$count]
    [$diode findITerm A] connect [$iterm getNet]
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::eco_routed [$iterm getNet]
    utl::info FLW 1017 [format "antenna margin: diode margin_diode_%d at %s, cumulative ratio %.2f" $count $gate $ratio]
    incr added
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  if {$added} {
    eco_route $::env(REPORTS_DIR)/antenna_margin_drc.rpt
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      eco_route $::env(REPORTS_DIR)/antenna_margin_drc.rpt
      incr rounds
    }
  }
}
utl::info FLW 1018 "antenna margin: $added diodes at cell inputs within 5% of the rule"
