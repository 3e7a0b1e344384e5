# diodes on nets near the antenna rule
# The kit's deck measures the merged layout slightly above check_antennas:
# u_list_mem/net15067 of release 1.1 read 200.2 at Metal4 in the flat check and 199.57
# here. repair_antennas -ratio_margin leaves cumulative ratios alone (no violation found
# on that net at a margin of 20), so every cell input whose cumulative ratio without a
# diode comes within 5% of the rule gets a diode beside it, and its net is routed again.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# partition inputs
# check_antennas takes nothing from a partition's pin but its gate area, so the metal
# inside is missing from its ratio. u_bank0/req_data[77] of the top of fb6530e read 163.4
# at Metal4 here and 216.1 in the flat check, since its gate inside joins the pin on
# Metal4 and the partition diode joined the top's Metal4 only through Metal5. A partition
# input whose gate joins at or below the layer in question, and whose diffusion inside
# does not, gets the inside ratio of its abstract (ANTENNAMAXAREACAR) added.
set inside [dict create]
set stream [open [file join $::env(BANK_VIEWS) jmem_bank.lef]]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*ANTENNA(GATEAREA|DIFFAREA|MAXAREACAR)\s+\S+\s+LAYER\s+(\S+)} $line -> key layer]
      && ![dict exists $inside $master $pin $key]} {
    regexp {^\s*ANTENNA\S+\s+(\S+)} $line -> value
    dict set inside $master $pin $key [list $value [[$tech findLayer $layer] getRoutingLevel]]
  }
}
close $stream
if {![dict size $inside]} {
  utl::error FLW 1052 "antenna margin: no antenna values in [file join $::env(BANK_VIEWS) jmem_bank.lef]"
}

proc antenna_near {tech inside} {
  set report [file join $::env(REPORTS_DIR) antenna_margin_[pid].rpt]
  check_antennas -verbose -report_file $report
  set stream [open $report]
  set near [dict create]
  set gate ""
  set master ""
  set level 0
  set cumulative 0.0
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> gate master]} {
      set gate [string map {\\ {}} $gate]
      set pin [lindex [split $gate /] end]
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set level [[$tech findLayer $layer] getRoutingLevel]
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} {
      if {[dict exists $inside $master $pin MAXAREACAR] && $level > 0
          && [lindex [dict get $inside $master $pin GATEAREA] 1] <= $level
          && !([dict exists $inside $master $pin DIFFAREA]
               && [lindex [dict get $inside $master $pin DIFFAREA] 1] <= $level)} {
        set cumulative [expr {$cumulative + [lindex [dict get $inside $master $pin MAXAREACAR] 0]}]
      }
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]
              && $required > 0 && $required < 1000 && $cumulative > 0.95 * $required} {
      dict set near $gate $cumulative
    }
  }
  close $stream
  return $near
}

# A partition input can still miss after its diode, where the router joins the diode
# above the layer in question, so those get up to three rounds.
set added 0
set rounds 0
set near [antenna_near $tech $inside]
while {[dict size $near] && $rounds < 3} {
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
    if {$iterm eq "NULL"} continue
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
  eco_route $::env(REPORTS_DIR)/antenna_margin_drc.rpt
  set repairs 0
  while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    eco_route $::env(REPORTS_DIR)/antenna_margin_drc.rpt
    incr repairs
  }
  incr rounds
  set near [dict filter [antenna_near $tech $inside] script {gate ratio} {
    set iterm [$block findITerm $gate]
    expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}
  }]
}
if {[dict size $near]} {
  utl::error FLW 1053 "antenna margin: partition inputs within 5% of the rule after $rounds rounds: $near"
}
utl::info FLW 1018 "antenna margin: $added diodes at cell and partition inputs within 5% of the rule"
