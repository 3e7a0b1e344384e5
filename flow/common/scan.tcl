proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 910 "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Swap every flop for its scan twin and hang its scan enable on the port. On this
# kit scan_replace crashes once the power grid exists, so this runs at the floorplan.
proc swap_scan_flops {enable_port} {
  scan_replace
  set enable [port_net $enable_port]
  foreach flop [scan_flops] {
    [$flop findITerm SCE] connect $enable
  }
  utl::info FLW 911 "scan: [llength [scan_flops]] scan flops on $enable_port"
}

# Stitch the scan flops into one chain per port pair. The flops are split by x
# into equal chains, and each chain runs up and down strips of its own range, so
# that it starts and ends at the pin edge. A flop whose name matches a pattern of
# avoid_last (a synchronizer's first stage) is moved from the end to the start of its
# chain, so that it never drives a scan output.
proc stitch_scan_chains {inputs outputs report {avoid_last {}}} {
  set block [ord::get_db_block]
  set chains [llength $inputs]
  set flops {}
  foreach flop [scan_flops] {
    lassign [$flop getLocation] x y
    lappend flops [list $x $y $flop]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set stream [open $report w]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $flops $first $last]

    # an even number of strips of about 200 flops brings the chain back
    set strips [expr {2 * max(1, round([llength $members] / 400.0))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $members [expr {$strip * [llength $members] / $strips}] \
        [expr {($strip + 1) * [llength $members] / $strips - 1}]]
      set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $direction -index 1 $part]
    }
    set moves 0
    while {$moves < [llength $order] && [matches_any [[lindex $order end 2] getName] $avoid_last]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr moves
    }

    set previous [port_net [lindex $inputs $chain]]
    foreach entry $order {
      set flop [lindex $entry 2]
      [$flop findITerm SCD] connect $previous
      set output [$flop findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
        $output connect $previous
      }
      puts $stream "$chain [$flop getName]"
    }

    # the scan output leaves its tie cell for the chain's last flop
    set port [$block findBTerm [lindex $outputs $chain]]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      foreach pin [$tied getITerms] {
        set cell [$pin getInst]
        if {[$pin isOutputSignal] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
          odb::dbInst_destroy $cell
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $port connect $previous
    utl::info FLW 912 "scan: chain $chain from [lindex $inputs $chain] to [lindex $outputs $chain], [llength $order] flops"
  }
  close $stream
}
