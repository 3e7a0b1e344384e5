set level $::env(EM_LEVEL)
set load $::env(EM_LOAD)
set share $::env(EM_SHARE)
set failures 0
set bucket_size 10000

proc failed {message} {
  global failures level
  incr failures
  puts "EM FAIL: $level: $message"
}

proc stop {message} {
  failed $message
  puts "check-em $::level: $::failures failures"
  exit 1
}

foreach name {EM_DB EM_TECH_LEF} {
  if {![file readable $::env($name)]} {
    stop "$name $::env($name) is missing"
  }
}

# limits from the technology LEF
# Routing layers give mA per um of width and cut layers mA per cut, as the kit uses them.
set file [open $::env(EM_TECH_LEF)]
set layer ""
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [string match DCCURRENTDENSITY* $line]} {
    if {![regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
      stop "cannot read '$line' of layer $layer in $::env(EM_TECH_LEF)"
    }
    set limit($layer) $value
  }
}
close $file
if {![array size limit]} {
  stop "no DCCURRENTDENSITY in $::env(EM_TECH_LEF)"
}

read_db $::env(EM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc buckets {box} {
  global bucket_size
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set x [expr {$x0 / $bucket_size}]} {$x <= $x1 / $bucket_size} {incr x} {
    for {set y [expr {$y0 / $bucket_size}]} {$y <= $y1 / $bucket_size} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}

proc add_wire {layer box} {
  global wires
  foreach key [buckets $box] {
    lappend wires($layer,$key) $box
  }
}

# widest shape that holds both ends of a segment, as its width across the segment in dbu
# Overlapping shapes conduct in parallel, so the widest alone gives an upper bound of the
# density. A segment between two shapes takes the narrower of the widest at each end.
proc across {box x0 y0 x1 y1} {
  lassign $box left bottom right top
  if {$y0 == $y1 && $x0 != $x1} {
    return [expr {$top - $bottom}]
  } elseif {$x0 == $x1 && $y0 != $y1} {
    return [expr {$right - $left}]
  }
  return [expr {min($right - $left, $top - $bottom)}]
}

proc holds {box x y} {
  lassign $box left bottom right top
  expr {$x >= $left - 5 && $x <= $right + 5 && $y >= $bottom - 5 && $y <= $top + 5}
}

proc wire_width {layer x0 y0 x1 y1} {
  global wires bucket_size
  set both 0
  set first 0
  set second 0
  foreach key [lsort -unique [list [expr {$x0 / $bucket_size}],[expr {$y0 / $bucket_size}] \
      [expr {$x1 / $bucket_size}],[expr {$y1 / $bucket_size}]]] {
    if {![info exists wires($layer,$key)]} {
      continue
    }
    foreach box $wires($layer,$key) {
      set at_first [holds $box $x0 $y0]
      set at_second [holds $box $x1 $y1]
      if {!$at_first && !$at_second} {
        continue
      }
      set width [across $box $x0 $y0 $x1 $y1]
      if {$at_first && $at_second} {
        set both [expr {max($both, $width)}]
      } elseif {$at_first} {
        set first [expr {max($first, $width)}]
      } else {
        set second [expr {max($second, $width)}]
      }
    }
  }
  if {$both} {
    return $both
  }
  return [expr {min($first, $second)}]
}

# the via that joins a node pair
# A node reaches a via when it lies within 1 um of the via's box, or on a shape of its
# own layer that overlaps the box: the solver moves nodes along a strap to where it
# meets a via of the next layer, up to half the strap's width from the via below.
# Of the vias that both nodes reach, the nearest one counts.
# Shapes that touch conduct as one, so where no via is reached that way, a node also
# reaches a via through up to two more shapes of its layer that touch in a chain (a
# grid pad joined to a strap by a narrow bridge).
proc touches {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  expr {$a_left <= $b_right && $a_right >= $b_left && $a_bottom <= $b_top && $a_top >= $b_bottom}
}

proc reaches {layer x y via {hops 0}} {
  global wires bucket_size
  lassign $via left bottom right top
  if {max($left - $x, $x - $right, $bottom - $y, $y - $top, 0) <= 1000} {
    return 1
  }
  set key $layer,[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]
  if {![info exists wires($key)]} {
    return 0
  }
  set inside [list [expr {$left + 1}] [expr {$bottom + 1}] [expr {$right - 1}] [expr {$top - 1}]]
  set front {}
  foreach box $wires($key) {
    if {[holds $box $x $y]} {
      lappend front $box
    }
  }
  set near $wires($key)
  if {$hops} {
    foreach via_key [buckets [lrange $via 0 3]] {
      if {[info exists wires($layer,$via_key)]} {
        lappend near {*}$wires($layer,$via_key)
      }
    }
  }
  set seen $front
  for {set hop 0} {$hop <= $hops} {incr hop} {
    foreach box $front {
      if {[touches $box $inside]} {
        return 1
      }
    }
    set next {}
    foreach box $near {
      if {$box in $seen} continue
      foreach from $front {
        if {[touches $box $from]} {
          lappend next $box
          lappend seen $box
          break
        }
      }
    }
    set front $next
  }
  return 0
}

proc via_cuts {lower upper x0 y0 x1 y1 layer0 {hops 0}} {
  global vias bucket_size
  set nearest 0
  set distance ""
  # the node on the lower layer first
  if {$layer0 ne $lower} {
    lassign [list $x0 $y0 $x1 $y1] x1 y1 x0 y0
  }
  foreach key [lsort -unique [list [expr {$x0 / $bucket_size}],[expr {$y0 / $bucket_size}] \
      [expr {$x1 / $bucket_size}],[expr {$y1 / $bucket_size}]]] {
    if {![info exists vias($lower,$upper,$key)]} {
      continue
    }
    foreach entry $vias($lower,$upper,$key) {
      lassign $entry left bottom right top cuts
      if {![reaches $lower $x0 $y0 $entry $hops] || ![reaches $upper $x1 $y1 $entry $hops]} {
        continue
      }
      set away [expr {min(max($left - $x0, $x0 - $right, $bottom - $y0, $y0 - $top, 0),
                          max($left - $x1, $x1 - $right, $bottom - $y1, $y1 - $top, 0))}]
      if {$distance eq "" || $away < $distance} {
        set distance $away
        set nearest $cuts
      }
    }
  }
  if {!$nearest && !$hops} {
    return [via_cuts $lower $upper $x0 $y0 $x1 $y1 $lower 2]
  }
  return $nearest
}

proc on_cell_pin {layer x y} {
  global cell_pins bucket_size
  set key $layer,[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]
  if {![info exists cell_pins($key)]} {
    return 0
  }
  foreach box $cell_pins($key) {
    lassign $box left bottom right top
    if {$x >= $left - 5 && $x <= $right + 5 && $y >= $bottom - 5 && $y <= $top + 5} {
      return 1
    }
  }
  return 0
}

proc judge {net layer kind ratio text} {
  global worst count over
  incr count($net,$layer)
  if {$ratio > 1.0} {
    incr over($net,$layer)
  }
  if {![info exists worst($net,$layer)] || $ratio > [lindex $worst($net,$layer) 0]} {
    set worst($net,$layer) [list $ratio $kind $text]
  }
}

set nets [lmap net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set net
}]
if {![llength $nets]} {
  stop "no supply net in $::env(EM_DB)"
}

foreach net $nets {
  set name [$net getName]
  set path $::env(EM_CURRENTS)/[regsub -all {[^\w.!-]} $name _].current.csv
  if {![file readable $path]} {
    failed "no current file for $name ($path)"
    continue
  }

  # shapes of the net: its wires and pins, macro and partition supply pins, vias
  array unset wires
  array unset vias
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        add_wire [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      # the via's own metal joins the solver's nodes too, so it counts as wire
      lassign [$box getViaXY] via_x via_y
      set cuts 0
      foreach shape [$via getBoxes] {
        set shape_layer [$shape getTechLayer]
        if {[$shape_layer getType] eq "CUT"} {
          incr cuts
        } else {
          add_wire [$shape_layer getName] [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
            [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
        }
      }
      set lower [[$via getBottomLayer] getName]
      set upper [[$via getTopLayer] getName]
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts]
      foreach key [buckets [lrange $entry 0 3]] {
        lappend vias($lower,$upper,$key) $entry
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        add_wire [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  array unset cell_pins
  foreach pin [$net getITerms] {
    set macro [[[$pin getInst] getMaster] isBlock]
    foreach geometry [$pin getGeometries] {
      lassign $geometry layer rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$macro} {
        add_wire [$layer getName] $box
      } else {
        foreach key [buckets $box] {
          lappend cell_pins([$layer getName],$key) $box
        }
      }
    }
  }

  # every segment and via of the solver
  set file [open $path]
  gets $file header
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    close $file
    failed "unexpected header '$header' in $path"
    continue
  }
  set rows 0
  set unread 0
  set inside_cells 0
  set number {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)}
  set pattern "^(\\w+),$number,$number,(\\w+),$number,$number,$number\$"
  while {[gets $file line] >= 0} {
    incr rows
    if {![regexp $pattern $line -> layer0 x0 y0 layer1 x1 y1 current]} {
      incr unread
      if {$unread <= 5} {
        failed "cannot read line [expr {$rows + 1}] of $path: '$line'"
      }
      continue
    }
    set milliamps [expr {abs($current) * 1000.0 * $load}]
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    if {$layer0 eq $layer1} {
      set width [wire_width $layer0 $x0 $y0 $x1 $y1]
      if {!$width && ([on_cell_pin $layer0 $x0 $y0] || [on_cell_pin $layer0 $x1 $y1])} {
        incr inside_cells
        continue
      }
      if {!$width || ![info exists limit($layer0)]} {
        incr unread
        if {$unread <= 5} {
          failed "no $layer0 shape or limit for line [expr {$rows + 1}] of $path: '$line'"
        }
        continue
      }
      set microns [expr {double($width) / $dbu}]
      set ratio [expr {$milliamps / $microns / ($share * $limit($layer0))}]
      judge $name $layer0 wire $ratio [format "%.3f mA on %.2f um at (%.2f %.2f)-(%.2f %.2f)" $milliamps $microns \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    } else {
      set lower [[ord::get_db_tech] findLayer $layer0]
      set upper [[ord::get_db_tech] findLayer $layer1]
      if {$lower eq "NULL" || $upper eq "NULL"} {
        incr unread
        failed "unknown layer in line [expr {$rows + 1}] of $path: '$line'"
        continue
      }
      if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
        lassign [list $lower $upper] upper lower
      }
      set cut [[$lower getUpperLayer] getName]
      set cuts [via_cuts [$lower getName] [$upper getName] $x0 $y0 $x1 $y1 $layer0]
      if {!$cuts || ![info exists limit($cut)]} {
        incr unread
        if {$unread <= 5} {
          failed "no $cut via or limit for line [expr {$rows + 1}] of $path: '$line'"
        }
        continue
      }
      set ratio [expr {$milliamps / $cuts / ($share * $limit($cut))}]
      judge $name $cut via $ratio [format "%.3f mA over %d cuts at (%.2f %.2f)" $milliamps $cuts \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
  close $file
  if {!$rows} {
    failed "$path has no segments"
  }
  if {$unread} {
    failed "$unread of $rows lines of $path not judged"
  }
  puts "em $level $name: $rows segments and vias read from $path, $inside_cells of them inside cell pins and not judged"
}

# worst ratio by net and layer
puts [format "%-8s %-6s %-10s %-5s %8s %8s %6s  %s" level net layer kind segments ratio over worst]
foreach key [lsort -dictionary [array names worst]] {
  lassign [split $key ,] net layer
  lassign $worst($key) ratio kind text
  set beyond [expr {[info exists over($key)] ? $over($key) : 0}]
  puts [format "%-8s %-6s %-10s %-5s %8d %8.3f %6d  %s" $level $net $layer $kind $count($key) $ratio $beyond $text]
  if {$beyond} {
    failed [format "%s %s: %d %ss above %.0f%% of the limit, worst %.3f (%s)" $net $layer $beyond $kind \
      [expr {100 * $share}] $ratio $text]
  }
}
puts "check-em $level: load x$load, limit $share of DCCURRENTDENSITY, $failures failures"
exit [expr {$failures > 0}]
