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
# round, stops the session, with its database written beside the report.
#
# Each round also routes again the nets that the session itself routed (::eco_routed,
# set by the caller) with a wire within 12 um of a violation.
#
# A band strap's rail via stack fills Metal2 to Metal5 over the strap's 10 um, so the
# tracks beside it that cross the rail are scarce in the reorder buffer. The router reads
# the supply shapes once a session, so a stack that has to go is listed in
# flow/top/eco_stacks.txt, and eco.tcl removes it before any routing of its own.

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
  set supplied {}
  set supply ""
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      if {!$named} {
        incr bare
      }
      incr violations
      set named 0
      set supply ""
      continue
    }
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set box [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
      lappend boxes $box
      if {$supply ne "" && $named} {
        lappend supplied [list $supply $box]
      }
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
      if {[$net isSpecial]} {
        if {[$net getSigType] in {POWER GROUND}} {
          set supply $net
        }
        continue
      }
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
  return [list $violations $bare $nets $boxes $supplied]
}

# eco_route_unstack NET BOX: the rail via stack of supply NET that BOX touches is removed,
# if its rail keeps a stack of NET on each side; returns what was removed, or nothing
proc eco_route_unstack {net box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set via1 [[ord::get_db_tech] findLayer Via1]
  lassign $box x0 y0 x1 y1

  # the stack's Via1 array under the violation, and the others on its rail
  set shapes {}
  set rails [dict create]
  set stack ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      lappend shapes $shape
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
      if {[[[$shape getBlockVia] getViaParams] getCutLayer] ne $via1} continue
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      dict lappend rails $y [list [$shape xMin] [$shape xMax]]
      if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && abs($y - ($y0 + $y1) / 2) < round(0.7 * $dbu)} {
        set stack [list [$shape xMin] $y [$shape xMax]]
      }
    }
  }
  if {$stack eq ""} {
    return ""
  }
  lassign $stack sx0 y sx1
  set west 0
  set east 0
  foreach span [dict get $rails $y] {
    lassign $span u0 u1
    if {$u1 < $sx0} {
      set west 1
    } elseif {$u0 > $sx1} {
      set east 1
    }
  }
  if {!$west || !$east} {
    return ""
  }

  # vias and Metal5 pad of the stack
  set a0 [expr {$sx0 - round(0.3 * $dbu)}]
  set a1 [expr {$sx1 + round(0.3 * $dbu)}]
  set b0 [expr {$y - round(0.7 * $dbu)}]
  set b1 [expr {$y + round(0.7 * $dbu)}]
  set removed 0
  foreach shape $shapes {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ne "Metal5"} continue
    if {[$shape xMin] >= $a0 && [$shape xMax] <= $a1 && [$shape yMin] >= $b0 && [$shape yMax] <= $b1} {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
  return [format "%s rail at y %.2f, stack at x %.2f to %.2f (%d shapes)" [$net getName] \
    [expr {$y / double($dbu)}] [expr {$sx0 / double($dbu)}] [expr {$sx1 / double($dbu)}] $removed]
}

# eco_route_near BOXES REACH ?NETS?: the signal nets, of NETS if given, clock nets left
# out, with a wire shape within REACH database units of one of the boxes
proc eco_route_near {boxes reach {among {}}} {
  set near {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  if {![llength $among]} {
    set among [[ord::get_db_block] getNets]
  }
  foreach net $among {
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

proc eco_route {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set passes $::env(ECO_ROUTE_END_ITERATION)
  set rounds 0
  while 1 {
    detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
    lassign [eco_route_read $report] violations bare nets boxes supplied
    if {!$violations} {
      return
    }
    set names [lmap net $nets {$net getName}]
    foreach violation $supplied {
      lassign $violation supply box
      utl::warn FLW 1047 [format "eco route: violation against %s at (%.2f, %.2f), a rail via stack that flow/top/eco_stacks.txt can remove" \
        [$supply getName] {*}[lmap v [lrange $box 0 1] {expr {$v / double($dbu)}}]]
    }
    if {$bare || $rounds == 3} {
      write_db [file rootname $report].odb
      utl::error FLW 1026 "eco route: $violations violations left in $report after $rounds rounds of rerouting ($bare without a signal net; nets: [join $names {, }])"
    }
    incr rounds
    set reach [dict get {1 0 2 3.0 3 8.0} $rounds]
    if {[info exists ::eco_routed] && [llength $::eco_routed]} {
      foreach net [eco_route_near $boxes [expr {round(12.0 * $dbu)}] $::eco_routed] {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
    if {$reach > 0} {
      foreach net [eco_route_near $boxes [expr {round($reach * $dbu)}]] {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
    utl::info FLW 1027 "eco route: round $rounds, $violations violations; [llength $nets] nets routed again (this session's within 12 um, all within $reach um): [join [lmap net $nets {$net getName}] {, }]"
    global_route -start_incremental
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
