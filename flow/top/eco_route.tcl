# Detailed routing of a top ECO, with what it leaves in violation routed again
# Sourced by eco.tcl and eco_session.tcl; antenna_margin.tcl routes through it too. The
# router stops after ECO_ROUTE_END_ITERATION passes. In the func session of the trials
# after release 1.2 it left a Metal1/Metal2 short between VDD and u_rob/_02529_, a net
# between two cells that did not move, whose input pin sits over the nand2's VDD strap,
# and a new route of that net alone ended in the same short. eco_route reads the router's
# violation report and routes again, up to three more times: first the signal nets that
# it names, then also every signal net with a wire within 3 um of a violation, then
# within 8 um, each time from a new global route and with at least 20 passes. Clock nets
# keep their wires. A violation that names no signal net, or one left after the third
# round, stops the session.
#
# Under a band TopMetal1 strap the rails' via stacks fill Metal2 to Metal5 over the
# strap's width at every other rail, and a net with pins in the rows on both sides of such
# a rail kept a Metal2 short against the stack through three rounds. Before each round,
# the cells of the named nets within a row of a violation, widened to the supply vias
# that it touches, are legalized outside it behind a placement blockage, and the nets on
# their pins are routed again too.

# eco_route_read REPORT: the count of violations, the count that name no signal net, the
# signal nets named, and the violations' boxes in database units
proc eco_route_read {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  set bare 0
  set violations 0
  set named 1
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      if {!$named} {
        incr bare
      }
      incr violations
      set named 0
      continue
    }
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      # the report escapes brackets as the database does, so the name is tried as given first
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 1028 "eco route: no net $name from $report"
      }
      if {[$net isSpecial]} continue
      set named 1
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $stream
  if {!$named} {
    incr bare
  }
  if {[llength $boxes] != $violations} {
    utl::error FLW 1029 "eco route: $violations violations but [llength $boxes] boxes in $report"
  }
  return [list $violations $bare $nets $boxes]
}

# eco_route_near BOXES REACH: the signal nets, clock nets left out, with a wire shape within
# REACH database units of one of the boxes
proc eco_route_near {boxes reach} {
  set near {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set found 0
    $paths begin $wire
    while {!$found && [$paths getNextPath $path]} {
      while {!$found && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set shape_box [list $x $y $x $y]
        } else {
          set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        lassign $shape_box sx0 sy0 sx1 sy1
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$sx1 >= $x0 - $reach && $sx0 <= $x1 + $reach && $sy1 >= $y0 - $reach && $sy0 <= $y1 + $reach} {
            set found 1
            break
          }
        }
      }
    }
    if {$found} {
      lappend near $net
    }
  }
  return $near
}

# eco_route_move BOXES NETS: cells of NETS within a row of one of the boxes, widened to
# the supply vias that it touches, are legalized outside it; the signal nets on their
# pins are returned
proc eco_route_move {boxes nets} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set height [$site getHeight]
  set width [$site getWidth]

  # areas to clear
  set vias {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set areas {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach via $vias {
      lassign $via u0 v0 u1 v1
      if {$u0 <= $x1 && $u1 >= $x0 && $v0 <= $y1 && $v1 >= $y0} {
        set x0 [expr {min($x0, $u0)}]
        set x1 [expr {max($x1, $u1)}]
      }
    }
    lappend areas [list [expr {$x0 - 2 * $width}] [expr {$y0 - $height}] \
      [expr {$x1 + 2 * $width}] [expr {$y1 + $height}]]
  }

  # cells to move
  # Registers and clock cells stay, so that no clock net loses its wires.
  set moved [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
      set clocked 0
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {$other ne "NULL" && [$other getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      set cell [$inst getBBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
          dict set moved [$inst getName] $inst
          break
        }
      }
    }
  }
  if {![dict size $moved]} {
    return {}
  }

  # legalization around the blocked areas
  set blockages [lmap area $areas {odb::dbBlockage_create $block {*}$area}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }

  set dbu [$block getDbUnitsPerMicron]
  set places {}
  set touched {}
  dict for {name inst} $moved {
    lappend places [format "%s (%.2f %.2f)" $name {*}[lmap v [$inst getLocation] {expr {double($v) / $dbu}}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {$net ni $touched} {
        lappend touched $net
      }
    }
  }
  utl::info FLW 1046 "eco route: [dict size $moved] cells legalized away from a violation: [join $places {, }]"
  return $touched
}

proc eco_route {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set passes $::env(ECO_ROUTE_END_ITERATION)
  set rounds 0
  while 1 {
    detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
    lassign [eco_route_read $report] violations bare nets boxes
    if {!$violations} {
      return
    }
    set names [lmap net $nets {$net getName}]
    if {$bare || $rounds == 3} {
      utl::error FLW 1026 "eco route: $violations violations left in $report after $rounds rounds of rerouting ($bare without a signal net; nets: [join $names {, }])"
    }
    incr rounds
    set reach [dict get {1 0 2 3.0 3 8.0} $rounds]
    if {$reach > 0} {
      foreach net [eco_route_near $boxes [expr {round($reach * $dbu)}]] {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
    utl::info FLW 1027 "eco route: round $rounds, $violations violations; [llength $nets] nets routed again (within $reach um): [join [lmap net $nets {$net getName}] {, }]"
    global_route -start_incremental
    foreach net [eco_route_move $boxes $nets] {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set passes [expr {max($passes, 20)}]
  }
}
