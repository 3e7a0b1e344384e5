# clock gates for each interface channel
# The port's clock gates feed capture and entry registers in the logic region and in
# both interface channels. One gated tree over all three is clustered by distance
# alone, so some of its nets run from one channel round the macros into the other,
# 420 um and more of clock wire with up to 268 ps of slew at the typical corner.
# Each region other than the gate's own gets a copy of the gate, with the same
# inputs, at the middle of that region's sinks, so the tree builder builds one tree
# inside each channel. A channel is the space between two macros of the column that
# is wider than the back-to-back gap. The flow sources this inside a procedure, so
# what the region procedure reads is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] == 0} {
  utl::error FLW 970 "cts_pre: no macros in the block"
}
set ::cts_pre_x0 [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 0}]]
set ::cts_pre_x1 [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 2}]]
set ::cts_pre_channels {}
set macros [lsort -integer -index 1 $macros]
for {set i 1} {$i < [llength $macros]} {incr i} {
  set below [lindex $macros [expr {$i - 1}] 3]
  set above [lindex $macros $i 1]
  if {$above - $below > 20 * $dbu} {
    lappend ::cts_pre_channels [list $below $above]
  }
}
utl::info FLW 971 "cts_pre: [llength $::cts_pre_channels] channels in the macro column"

proc cts_pre_region {x y} {
  if {$x < $::cts_pre_x0 || $x > $::cts_pre_x1} {
    return logic
  }
  set k 0
  foreach channel $::cts_pre_channels {
    if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
      return channel$k
    }
    incr k
  }
  return logic
}

set cloned 0
foreach gate [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp} [[$gate getMaster] getName]]} continue
  set out NULL
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  if {$out eq "NULL"} continue
  set groups [dict create]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [cts_pre_region $x $y] [list $iterm $x $y]
  }
  if {[dict size $groups] < 2} continue
  # the region of the gate itself keeps it
  set box [$gate getBBox]
  set own [cts_pre_region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![dict exists $groups $own]} {
    set own [lindex [dict keys $groups] 0]
  }
  dict for {region sinks} $groups {
    if {$region eq $own} continue
    set name [$gate getName]_$region
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set net [odb::dbNet_create $block [$out getName]_$region]
    $net setSigType CLOCK
    foreach iterm [$clone getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sx $x
      incr sy $y
    }
    set n [llength $sinks]
    $clone setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $clone setPlacementStatus PLACED
    incr cloned
    utl::info FLW 972 "cts_pre: $name drives $n sinks of [$out getName] in $region"
  }
}
utl::info FLW 973 "cts_pre: $cloned clock gates added"
if {$cloned > 0} {
  detailed_placement
  check_placement -verbose
  global_connect
}
