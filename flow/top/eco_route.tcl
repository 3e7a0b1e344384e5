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
# set by the caller) with a wire within 12 um of a violation. On the ECO of fdeb4c3 a
# resized driver's net, u_rob/net14950, took the Metal4 track beside a band strap's via
# stack on which bank_ret_data[142] had crossed a VSS rail, and every new route of
# bank_ret_data[142], alone or with the resized driver's nets, then crossed under the
# stack in a short. The stacks fill Metal2 to Metal5 over the strap's 10 um, so the
# tracks beside them are scarce. In the first round a named net whose pins the session
# left as they were therefore gets back its wire from before the session, which the
# caller keeps as the net's global wire, and only the session's own nets are routed again
# around it.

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
    lassign [eco_route_read $report] violations bare nets boxes
    if {!$violations} {
      return
    }
    set names [lmap net $nets {$net getName}]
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
    set restored {}
    if {$rounds == 1 && [info exists ::before]} {
      foreach net $nets {
        set copy [$net getGlobalWire]
        set name [$net getName]
        if {$copy eq "NULL" || ![dict exists $::before $name] || [dict get $::before $name] ne [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set wire [odb::dbWire_create $net]
        $wire append $copy
        $net setWireOrdered 0
        lappend restored $net
      }
      if {[llength $restored]} {
        utl::info FLW 1046 "eco route: wires from before the session put back on [join [lmap net $restored {$net getName}] {, }]"
      }
    }
    foreach net $nets {
      if {$net in $restored} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set passes [expr {max($passes, 20)}]
  }
}

# eco_route_drop_copies: the wires from before the session, kept as global wires, go
# before the database is written
proc eco_route_drop_copies {} {
  foreach net [[ord::get_db_block] getNets] {
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy $copy
    }
  }
}
