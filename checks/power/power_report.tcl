package require json

set level $::env(POWER_LEVEL)
set run $::env(POWER_RUN)
set ir $run/ir
set out $::env(POWER_OUT)
set nets $::env(POWER_NETS)
set load $::env(POWER_LOAD)
set share $::env(POWER_SHARE)
set drop_limit $::env(POWER_DROP_LIMIT_MV)
set partition $::env(POWER_PARTITION)
set script checks/power/power_report.tcl
set bucket_size 10000
set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}

foreach net $nets {
  set failures($net) {}
}

proc failed {net message} {
  global level failures
  lappend failures($net) $message
  puts "POWER FAIL: $level $net: $message"
}

proc failed_all {message} {
  foreach net $::nets {
    failed $net $message
  }
}

proc readable {net path what} {
  if {![file exists $path]} {
    failed $net "missing $what $path"
    return 0
  }
  if {![file readable $path] || [file size $path] == 0} {
    failed $net "empty or unreadable $what $path"
    return 0
  }
  return 1
}

# a file that stops inside a line was cut off while it was written or copied
proc ends_whole {net path what} {
  set file [open $path rb]
  seek $file -1 end
  set last [read $file 1]
  close $file
  if {$last ne "\n"} {
    failed $net "truncated $what $path: the last line has no end"
    return 0
  }
  return 1
}

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc shown {value pattern} {
  if {$value eq ""} {
    return -
  }
  format $pattern $value
}

proc mv {volts} {
  format %.3f [expr {1000.0 * $volts}]
}

# sign-off report
set report_path $run/report.json
set verdict unknown
set version unknown
set commit "not recorded in report.json"
set power_mw ""
set drop_text [dict create]
set odb_hash ""
if {[file readable $report_path]} {
  if {[catch {json::json2dict [slurp $report_path]} report]} {
    failed_all "cannot read $report_path: $report"
    set report {}
  }
} else {
  failed_all "missing sign-off report $report_path"
  set report {}
}
if {[llength $report]} {
  foreach key {verdict version commit} {
    if {[dict exists $report $key]} {
      set $key [dict get $report $key]
    }
  }
  if {[dict exists $report figures power_mw]} {
    set power_mw [dict get $report figures power_mw]
  } else {
    failed_all "no power_mw figure in $report_path"
  }
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
        dict set drop_text $net [dict get $item text]
      }
    }
  }
  if {[dict exists $report inputs]} {
    set inputs [dict get $report inputs]
  }
}

# taps of the sign-off configuration
set config $::env(POWER_CONFIG)
set odb_key ""
set taps [dict create]
if {[file readable $config]} {
  foreach line [split [slurp $config] \n] {
    if {[regexp {^\s*odb\s*=\s*"([^"]+)"} $line -> path]} {
      set odb_key $path
    }
    if {[regexp {^\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$} $line -> net list]} {
      set points [regexp -all -inline "\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]" $list]
      dict set taps $net {}
      foreach {-> layer x y} $points {
        dict lappend taps $net [list $layer $x $y]
      }
    }
  }
} else {
  failed_all "missing sign-off configuration $config"
}
if {$odb_key ne "" && [info exists inputs] && [dict exists $inputs $odb_key]} {
  set odb_hash [dict get $inputs $odb_key]
}

# limits from the technology LEF
set tech_lef $::env(POWER_TECH_LEF)
if {[file readable $tech_lef]} {
  set layer ""
  foreach line [split [slurp $tech_lef] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
      set limit($layer) $value
    }
  }
}
if {![array size limit]} {
  failed_all "no DCCURRENTDENSITY read from $tech_lef"
}

# database, which must be the one that sign-off analysed
set db_path $::env(POWER_DB)
if {![file readable $db_path]} {
  failed_all "missing database $db_path"
  foreach net $nets {
    puts "report-power $level $net: [llength $failures($net)] failures"
  }
  exit 1
}
set db_hash [lindex [exec sha256sum $db_path] 0]
if {$odb_hash eq ""} {
  failed_all "report.json names no hash of $odb_key"
} elseif {$db_hash ne $odb_hash} {
  failed_all "$db_path is not the database of the sign-off run (sha256 $db_hash, report.json $odb_hash)"
}
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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

proc bucket_of {x y} {
  global bucket_size
  return [expr {$x / $bucket_size}],[expr {$y / $bucket_size}]
}

proc add_wire {layer box} {
  global wires narrowest
  foreach key [buckets $box] {
    lappend wires($layer,$key) $box
  }
  lassign $box x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  if {![info exists narrowest($layer)] || $width < $narrowest($layer)} {
    set narrowest($layer) $width
  }
}

proc holds {box x y} {
  lassign $box left bottom right top
  expr {$x >= $left - 5 && $x <= $right + 5 && $y >= $bottom - 5 && $y <= $top + 5}
}

proc across {box x0 y0 x1 y1} {
  lassign $box left bottom right top
  if {$y0 == $y1 && $x0 != $x1} {
    return [expr {$top - $bottom}]
  } elseif {$x0 == $x1 && $y0 != $y1} {
    return [expr {$right - $left}]
  }
  return [expr {min($right - $left, $top - $bottom)}]
}

# width of a segment: the widest shape holding both ends, else the narrower of the widest at each end
proc wire_width {layer x0 y0 x1 y1} {
  global wires
  set both 0
  set first 0
  set second 0
  foreach key [lsort -unique [list [bucket_of $x0 $y0] [bucket_of $x1 $y1]]] {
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

# A node reaches a via array within 1 um of it, or along a shape of its own layer that
# overlaps the array, because the solver moves via nodes along the strap.
proc reaches {layer x y via} {
  global wires dbu
  lassign $via left bottom right top
  if {max($left - $x, $x - $right, $bottom - $y, $y - $top, 0) <= $dbu} {
    return 1
  }
  set key $layer,[bucket_of $x $y]
  if {![info exists wires($key)]} {
    return 0
  }
  foreach box $wires($key) {
    lassign $box box_left box_bottom box_right box_top
    if {[holds $box $x $y] && $box_left < $right && $box_right > $left && $box_bottom < $top && $box_top > $bottom} {
      return 1
    }
  }
  return 0
}

proc via_cuts {lower upper x0 y0 x1 y1} {
  global vias
  set nearest 0
  set distance ""
  foreach key [lsort -unique [list [bucket_of $x0 $y0] [bucket_of $x1 $y1]]] {
    if {![info exists vias($lower,$upper,$key)]} {
      continue
    }
    foreach entry $vias($lower,$upper,$key) {
      lassign $entry left bottom right top cuts
      if {![reaches $lower $x0 $y0 $entry] || ![reaches $upper $x1 $y1 $entry]} {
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
  return $nearest
}

proc load_shapes {net} {
  global wires vias narrowest fewest
  array unset wires
  array unset vias
  array unset narrowest
  array unset fewest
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
      if {![info exists fewest($lower,$upper)] || $cuts < $fewest($lower,$upper)} {
        set fewest($lower,$upper) $cuts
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
  # Standard-cell pins are left out, so the solver's stubs inside them find no shape
  # and are not judged, as in the EM check.
  foreach pin [$net getITerms] {
    if {![[[$pin getInst] getMaster] isBlock]} {
      continue
    }
    foreach geometry [$pin getGeometries] {
      lassign $geometry layer rect
      add_wire [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

# ratio to the share of the limit at the stated load, or "" when the line matches no shape
proc density {row} {
  global tech limit load share dbu
  lassign $row milliamps line layer0 x0 y0 layer1 x1 y1
  set amps [expr {$milliamps * $load}]
  if {$layer0 eq $layer1} {
    set width [wire_width $layer0 $x0 $y0 $x1 $y1]
    if {!$width || ![info exists limit($layer0)]} {
      return ""
    }
    set microns [expr {double($width) / $dbu}]
    return [list [expr {$amps / $microns / ($share * $limit($layer0))}] \
      [format "%.3f mA on %.2f um at (%.2f %.2f)-(%.2f %.2f)" $amps $microns \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]]
  }
  set lower [$tech findLayer $layer0]
  set upper [$tech findLayer $layer1]
  if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
    lassign [list $lower $upper $x0 $y0 $x1 $y1] upper lower x1 y1 x0 y0
  }
  set cut [[$lower getUpperLayer] getName]
  set cuts [via_cuts [$lower getName] [$upper getName] $x0 $y0 $x1 $y1]
  if {!$cuts || ![info exists limit($cut)]} {
    return ""
  }
  return [list [expr {$amps / $cuts / ($share * $limit($cut))}] \
    [format "%.3f mA over %d cuts at (%.2f %.2f)" $amps $cuts [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]]
}

# the highest ratio that a row could reach: its current on the narrowest shape or fewest cuts of its layer
proc bound {row} {
  global tech limit load share dbu narrowest fewest
  lassign $row milliamps line layer0 x0 y0 layer1 x1 y1
  set amps [expr {$milliamps * $load}]
  if {$layer0 eq $layer1} {
    if {![info exists narrowest($layer0)] || !$narrowest($layer0) || ![info exists limit($layer0)]} {
      return inf
    }
    return [expr {$amps / ($narrowest($layer0) / double($dbu)) / ($share * $limit($layer0))}]
  }
  set lower [$tech findLayer $layer0]
  set upper [$tech findLayer $layer1]
  if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
    lassign [list $lower $upper] upper lower
  }
  set cut [[$lower getUpperLayer] getName]
  set pair [$lower getName],[$upper getName]
  if {![info exists fewest($pair)] || !$fewest($pair) || ![info exists limit($cut)]} {
    return inf
  }
  return [expr {$amps / $fewest($pair) / ($share * $limit($cut))}]
}

# PNG of a drop map
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc colour {fraction} {
  set stops {{0.0 48 18 160} {0.25 30 120 230} {0.5 40 200 160} {0.75 250 210 40} {1.0 200 20 20}}
  set fraction [expr {min(1.0, max(0.0, $fraction))}]
  for {set i 1} {$i < [llength $stops]} {incr i} {
    lassign [lindex $stops $i] upper_at r1 g1 b1
    if {$fraction <= $upper_at} {
      lassign [lindex $stops [expr {$i - 1}]] lower_at r0 g0 b0
      set t [expr {($fraction - $lower_at) / ($upper_at - $lower_at)}]
      return [list [expr {round($r0 + $t * ($r1 - $r0))}] [expr {round($g0 + $t * ($g1 - $g0))}] \
        [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}

proc pixel_x {x} {
  global die map_scale map_width
  expr {min($map_width - 1, max(0, int(($x - [$die xMin]) * $map_scale)))}
}

proc pixel_y {y} {
  global die map_scale map_height
  expr {min($map_height - 1, max(0, $map_height - 1 - int(($y - [$die yMin]) * $map_scale)))}
}

proc paint {left upper right lower fill {edge ""}} {
  global pixels map_width
  for {set y $upper} {$y <= $lower} {incr y} {
    for {set x $left} {$x <= $right} {incr x} {
      if {$edge ne "" && ($y == $upper || $y == $lower || $x == $left || $x == $right)} {
        lset pixels [expr {$y * $map_width + $x}] $edge
      } else {
        lset pixels [expr {$y * $map_width + $x}] $fill
      }
    }
  }
}

proc write_map {path nodes macros sources worst_xy top_drop notes} {
  global die pixels map_scale map_width map_height
  set map_width 600
  set map_scale [expr {double($map_width) / ([$die xMax] - [$die xMin])}]
  set map_height [expr {int(ceil(([$die yMax] - [$die yMin]) * $map_scale))}]
  set bar 18
  set pixels [lrepeat [expr {$map_width * ($map_height + $bar)}] {232 232 232}]

  # macros and partitions take the drop of their own terminal node
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1 drop
    set fill [expr {$drop eq "" ? {200 200 200} : [colour [expr {$drop / $top_drop}]]}]
    paint [pixel_x $x0] [pixel_y $y1] [pixel_x $x1] [pixel_y $y0] $fill {90 90 90}
  }

  # cells: the worst node of each square of 3 x 3 px, which holds at least one rail of the net
  array set square_drop {}
  foreach {x y drop} $nodes {
    set key [expr {[pixel_x $x] / 3}],[expr {[pixel_y $y] / 3}]
    if {![info exists square_drop($key)] || $drop > $square_drop($key)} {
      set square_drop($key) $drop
    }
  }
  foreach {key drop} [array get square_drop] {
    lassign [split $key ,] x y
    set x [expr {3 * $x}]
    set y [expr {3 * $y}]
    paint $x $y [expr {min($x + 2, $map_width - 1)}] [expr {min($y + 2, $map_height - 1)}] [colour [expr {$drop / $top_drop}]]
  }

  # small taps as white squares of at least 5 px, pin stripes as black outlines, the worst node as a black cross
  foreach source $sources {
    lassign $source x0 y0 x1 y1
    set left [pixel_x $x0]
    set right [pixel_x $x1]
    set upper [pixel_y $y1]
    set lower [pixel_y $y0]
    if {$right - $left > 8 || $lower - $upper > 8} {
      paint $left $upper $right $lower {0 0 0}
      continue
    }
    if {$right - $left < 4} {
      set left [expr {max(0, ($left + $right) / 2 - 2)}]
      set right [expr {min($map_width - 1, $left + 4)}]
    }
    if {$lower - $upper < 4} {
      set upper [expr {max(0, ($upper + $lower) / 2 - 2)}]
      set lower [expr {min($map_height - 1, $upper + 4)}]
    }
    paint $left $upper $right $lower {255 255 255} {0 0 0}
  }
  set centre_x [pixel_x [lindex $worst_xy 0]]
  set centre_y [pixel_y [lindex $worst_xy 1]]
  for {set d -6} {$d <= 6} {incr d} {
    foreach {x y} [list [expr {$centre_x + $d}] [expr {$centre_y + $d}] [expr {$centre_x + $d}] [expr {$centre_y - $d}]] {
      if {$x >= 0 && $x < $map_width && $y >= 0 && $y < $map_height} {
        lset pixels [expr {$y * $map_width + $x}] {0 0 0}
      }
    }
  }

  # colour bar from 0 to the worst drop
  set bar_row {}
  for {set x 0} {$x < $map_width} {incr x} {
    lappend bar_row {*}[colour [expr {double($x) / ($map_width - 1)}]]
  }

  set raw ""
  for {set y 0} {$y < $map_height} {incr y} {
    append raw [binary format c 0] [binary format c* [concat {*}[lrange $pixels [expr {$y * $map_width}] [expr {($y + 1) * $map_width - 1}]]]]
  }
  set blank [binary format c* [lrepeat [expr {3 * $map_width}] -1]]
  for {set y 0} {$y < $bar} {incr y} {
    append raw [binary format c 0] [expr {$y < 4 ? $blank : [binary format c* $bar_row]}]
  }
  set file [open $path wb]
  puts -nonewline $file [binary format c8 {-119 80 78 71 13 10 26 10}]
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $map_width [expr {$map_height + $bar}] 8 2 0 0 0]]
  foreach {key value} $notes {
    puts -nonewline $file [png_chunk tEXt $key\0$value]
  }
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
  return [list $map_width [expr {$map_height + $bar}]]
}

# report text
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach cells $rows {
    set i 0
    foreach cell $cells {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text "$rule\n"
  foreach cells [linsert $rows 0 $header] {
    set i 0
    set line {}
    foreach cell $cells {
      lappend line [format "%-*s" [lindex $widths $i] $cell]
      incr i
    }
    append text [string trimright [join $line "  "]] \n
    if {$cells eq $header} {
      append text "$rule\n"
    }
  }
  return "$text$rule\n"
}

proc section {title} {
  return "\n$title\n[string repeat - [string length $title]]\n\n"
}

# partition figures, read by the top
set partition_drop [dict create]
if {$partition ne ""} {
  set figures_path $::env(POWER_PARTITION_FIGURES)
  if {[file readable $figures_path]} {
    foreach line [split [slurp $figures_path] \n] {
      if {[regexp "^drop (\\w+) ($number) (\\S+)\$" $line -> net value source]} {
        dict set partition_drop $net [list $value $source]
      }
    }
  }
}
set figures_out {}

file mkdir $out
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    failed $net_name "no net $net_name in $db_path"
    continue
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set voltage_path $ir/$net_name.voltage.csv
  set current_path $ir/$net_name.current.csv
  set log_path $ir/$net_name.log
  set script_path $ir/$net_name.tcl
  set em_path $::env(POWER_EM_LOG)

  # supply voltage and sources of the solver
  set volts ""
  set sources {}
  if {[readable $net_name $script_path "solver script"]} {
    set text [slurp $script_path]
    regexp {set ::so::volts "([0-9.]+)"} $text -> volts
    foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]} \
        [lindex [regexp -inline -line {^set ::so::sources .*$} $text] 0]] {
      lappend sources [list $layer $x0 $y0 $x1 $y1]
    }
    if {$volts eq "" || ![llength $sources]} {
      failed $net_name "no supply voltage or sources in $script_path"
    }
  }
  # the nominal supply keeps the report going after the failure above
  set supply [expr {$volts eq "" ? 1.2 : $volts}]
  set nominal [expr {$ground ? 0.0 : $supply}]

  # solver log
  set resistors ""
  if {[readable $net_name $log_path "solver log"]} {
    set text [slurp $log_path]
    if {![regexp {Number of resistors:\s*(\d+)} $text -> resistors] || ![string match "*SCRIPT FINISHED*" $text]} {
      failed $net_name "$log_path has no resistor count or did not finish"
      set resistors ""
    }
  }

  # voltage file
  set expected 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[[$iterm getInst] isPlaced] && [$box xMin] <= [$box xMax]} {
      incr expected
    }
  }
  set nodes {}
  set node_rows 0
  set voltage_whole 0
  set worst_drop ""
  set worst_node ""
  array unset terminal
  if {[readable $net_name $voltage_path "voltage file"] && [ends_whole $net_name $voltage_path "voltage file"]} {
    set file [open $voltage_path]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      failed $net_name "unexpected header '$header' in $voltage_path"
    }
    set unread 0
    set pattern "^(\[^,\]+),(\[^,\]+),(\\w+),($number),($number),($number)\$"
    while {[gets $file line] >= 0} {
      incr node_rows
      if {![regexp $pattern $line -> instance pin layer x y value]} {
        incr unread
        if {$unread <= 5} {
          failed $net_name "cannot read line [expr {$node_rows + 1}] of $voltage_path: '$line'"
        }
        continue
      }
      set drop [expr {abs($nominal - $value)}]
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      lappend nodes $x $y $drop
      if {![info exists terminal($instance)] || $drop > [lindex $terminal($instance) 2]} {
        set terminal($instance) [list $x $y $drop]
      }
      if {$worst_drop eq "" || $drop > $worst_drop} {
        set worst_drop $drop
        set worst_node [list $instance $layer $x $y]
      }
    }
    close $file
    if {$unread} {
      failed $net_name "$unread of $node_rows lines of $voltage_path not read"
    }
    if {$node_rows != $expected} {
      failed $net_name "truncated voltage file $voltage_path: $node_rows nodes, the database has $expected supply pins on $net_name"
    }
    set voltage_whole [expr {!$unread && $node_rows == $expected}]
  }

  # sign-off figure at 1.0 times, which the voltage file must repeat
  set signoff_mv ""
  set signoff_at ""
  if {![dict exists $drop_text $net_name]} {
    failed $net_name "no drop/$net_name item in $report_path"
  } elseif {![regexp "($number) mV at (.*)\$" [dict get $drop_text $net_name] -> signoff_mv signoff_at]} {
    failed $net_name "cannot read drop/$net_name of $report_path: '[dict get $drop_text $net_name]'"
  }
  # sign-off prints three digits (9.75 mV, 10.2 mV), so the match is to half its last digit
  set printed_digits [expr {[string first . $signoff_mv] < 0 ? 0 : [string length $signoff_mv] - [string first . $signoff_mv] - 1}]
  set match [expr {0.5 * pow(10, -$printed_digits) + 0.001}]
  if {$signoff_mv ne "" && $worst_drop ne "" && abs(1000.0 * $worst_drop - $signoff_mv) > $match} {
    failed $net_name "worst drop of $voltage_path, [mv $worst_drop] mV, is not sign-off's $signoff_mv mV"
  }
  set level_mv [expr {$worst_drop eq "" ? "" : 1000.0 * $worst_drop}]
  if {$level_mv ne "" && $level_mv * $load > $drop_limit} {
    failed $net_name [format "worst drop %.2f mV at %.2f times is over %s mV" [expr {$level_mv * $load}] $load $drop_limit]
  }

  # current file: tap currents and rows by layer
  set tap_current [lrepeat [llength $sources] 0.0]
  set tap_segments [lrepeat [llength $sources] 0]
  array unset rows_by_layer
  set source_layers [lsort -unique [lmap source $sources {lindex $source 0}]]
  set current_rows 0
  set current_read 0
  if {[readable $net_name $current_path "current file"] && [ends_whole $net_name $current_path "current file"]} {
    set file [open $current_path]
    gets $file header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
      failed $net_name "unexpected header '$header' in $current_path"
    }
    set unread 0
    set pattern "^(\\w+),($number),($number),(\\w+),($number),($number),($number)\$"
    while {[gets $file line] >= 0} {
      incr current_rows
      if {![regexp $pattern $line -> layer0 x0 y0 layer1 x1 y1 current]} {
        incr unread
        if {$unread <= 5} {
          failed $net_name "cannot read line [expr {$current_rows + 1}] of $current_path: '$line'"
        }
        continue
      }
      incr current_read
      set milliamps [expr {abs($current) * 1000.0}]
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      set i 0
      foreach source [expr {$layer0 in $source_layers || $layer1 in $source_layers ? $sources : {}}] {
        lassign $source layer left bottom right top
        set in0 [expr {$layer0 eq $layer && $x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top}]
        set in1 [expr {$layer1 eq $layer && $x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top}]
        if {$in0 != $in1} {
          lset tap_current $i [expr {[lindex $tap_current $i] + $milliamps}]
          lset tap_segments $i [expr {[lindex $tap_segments $i] + 1}]
        }
        incr i
      }
      if {$layer0 eq $layer1} {
        set key $layer0
      } else {
        set lower [$tech findLayer $layer0]
        set upper [$tech findLayer $layer1]
        if {$lower eq "NULL" || $upper eq "NULL"} {
          failed $net_name "unknown layer in line [expr {$current_rows + 1}] of $current_path: '$line'"
          continue
        }
        if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
          set lower $upper
        }
        set key [[$lower getUpperLayer] getName]
      }
      lappend rows_by_layer($key) [list $milliamps [expr {$current_rows + 1}] $layer0 $x0 $y0 $layer1 $x1 $y1]
    }
    close $file
    if {$unread} {
      failed $net_name "$unread of $current_rows lines of $current_path not read"
    }
    if {$resistors ne "" && $current_rows != $resistors} {
      failed $net_name "truncated current file $current_path: $current_rows segments, the solver log counts $resistors"
    }
  }
  set tap_total 0.0
  foreach value $tap_current {
    set tap_total [expr {$tap_total + $value}]
  }
  set expected_ma [expr {$power_mw eq "" ? "" : $power_mw / $supply}]
  if {$current_read && $expected_ma ne "" && abs($tap_total - $expected_ma) > 0.02 * $expected_ma} {
    failed $net_name [format "the taps carry %.2f mA, not the %.2f mA of %.2f mW at %s V" $tap_total $expected_ma $power_mw $supply]
  }

  # EM log: the worst of each layer of this net
  array unset em_worst
  set em_failures {}
  set em_summary ""
  set em_source ""
  if {[readable $net_name $em_path "EM log"]} {
    foreach line [split [slurp $em_path] \n] {
      if {[regexp "^$level\\s+$net_name\\s+(\\w+)\\s+(wire|via)\\s+(\\d+)\\s+($number)\\s+(\\d+)\\s+(.*)\$" $line -> \
          layer kind count ratio over text]} {
        set em_worst($layer) [list $kind $count $ratio $over $text]
      } elseif {[regexp "^em $level $net_name: (\\d+) segments and vias read from (\\S+)," $line -> count path]} {
        set em_source [list $count $path]
      } elseif {[regexp "^EM FAIL: $level: (.*)" $line -> message]} {
        set other_net 0
        foreach other $nets {
          if {$other ne $net_name && [string match "*$other*" $message]} {
            set other_net 1
          }
        }
        if {[string match "*$net_name*" $message] || !$other_net} {
          lappend em_failures $message
        }
      } elseif {[regexp "^check-em $level: " $line]} {
        set em_summary $line
      }
    }
    if {$em_summary eq ""} {
      failed $net_name "truncated EM log $em_path: no check-em summary line"
    }
    if {![array size em_worst]} {
      failed $net_name "no $net_name layer lines in $em_path"
    }
    if {$em_source eq "" && $current_rows} {
      failed $net_name "$em_path does not name the current file of $net_name"
    } elseif {$current_rows && [exec realpath -m [lindex $em_source 1]] ne [exec realpath -m $current_path] ||
              ($current_rows && [lindex $em_source 0] != $current_rows)} {
      failed $net_name "$em_path read [lindex $em_source 1] ([lindex $em_source 0] lines), not $current_path"
    }
    foreach message $em_failures {
      failed $net_name "EM log: $message"
    }
    foreach layer [lsort -dictionary [array names em_worst]] {
      set ratio [lindex $em_worst($layer) 2]
      if {$ratio > 1.0} {
        failed $net_name "$layer density ratio $ratio over 1 in $em_path"
      }
    }
  }

  # ten worst of each layer, the rows in falling current until none can beat the tenth
  array unset ten_worst
  array unset checked
  if {$current_read} {
    load_shapes $net
    foreach layer [array names rows_by_layer] {
      set found {}
      set checked($layer) 0
      foreach row [lsort -real -decreasing -index 0 $rows_by_layer($layer)] {
        if {[llength $found] >= 10 && [bound $row] < [lindex $found 9 0]} {
          break
        }
        incr checked($layer)
        set result [density $row]
        if {$result eq ""} {
          continue
        }
        lappend found [list {*}$result [lindex $row 1]]
        set found [lrange [lsort -real -decreasing -index 0 $found] 0 9]
      }
      set ten_worst($layer) $found
      if {[llength $found] && [lindex $found 0 0] > 1.0} {
        failed $net_name [format "%s density ratio %.3f over 1 (%s)" $layer [lindex $found 0 0] [lindex $found 0 1]]
      }
      if {![info exists em_worst($layer)] && [llength $found] && [array size em_worst]} {
        failed $net_name "the EM log $em_path has no $net_name line for $layer"
      } elseif {[info exists em_worst($layer)] && [llength $found] &&
          abs([lindex $found 0 0] - [lindex $em_worst($layer) 2]) > 0.0015} {
        failed $net_name [format "%s worst ratio %.3f here, %s in the EM log" $layer [lindex $found 0 0] [lindex $em_worst($layer) 2]]
      }
    }
  }

  # partition supply pins in the top
  set partition_rows {}
  set instances 0
  if {$partition ne "" && $voltage_whole} {
    if {[dict exists $partition_drop $net_name]} {
      lassign [dict get $partition_drop $net_name] own_mv own_source
    } else {
      failed $net_name "no $net_name drop of $partition in $::env(POWER_PARTITION_FIGURES)"
      set own_mv ""
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition} {
        continue
      }
      incr instances
      set name [$inst getName]
      set shapes {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
          foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      set on_shapes 0
      set pin_drop ""
      set outline [$inst getBBox]
      lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] left bottom right top
      foreach {x y drop} $nodes {
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
          continue
        }
        foreach box $shapes {
          if {[holds $box $x $y]} {
            incr on_shapes
            set pin_drop [expr {$pin_drop eq "" ? $drop : max($pin_drop, $drop)}]
            break
          }
        }
      }
      # The solver writes one node for each instance terminal, at the mean place of its
      # pins and tied to every pin shape by 1 mOhm, so that node stands for the pins.
      set own_node [info exists terminal($name)]
      if {$own_node} {
        set drop [lindex $terminal($name) 2]
        set pin_drop [expr {$pin_drop eq "" ? $drop : max($pin_drop, $drop)}]
      }
      if {$pin_drop eq ""} {
        failed $net_name "no node of $voltage_path on the $net_name pins of $name"
        continue
      }
      set at_load [expr {1000.0 * $pin_drop * $load}]
      set total [expr {$own_mv eq "" ? "" : $at_load + $own_mv * $load}]
      if {$total ne "" && $total > $drop_limit} {
        failed $net_name [format "sum over %s mV at %s: %.2f mV at the pins and %.2f mV inside %s make %.2f mV at %.2f times" \
          $drop_limit $name $at_load [expr {$own_mv * $load}] $partition $total $load]
      }
      lappend partition_rows [list $name [llength $shapes] $on_shapes $own_node [mv $pin_drop] [format %.3f $at_load] \
        [shown [expr {$own_mv eq "" ? "" : $own_mv * $load}] %.3f] \
        [shown $total %.3f] [expr {$total ne "" && $total <= $drop_limit ? "pass" : "fail"}]]
    }
    if {!$instances} {
      failed $net_name "no instance of $partition in $db_path"
    }
  }

  # drop map
  set picture $out/${level}_$net_name.png
  set picture_size ""
  file delete $picture
  if {[llength $nodes] && $worst_drop > 0} {
    set macros {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set name [$inst getName]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [expr {[info exists terminal($name)] ? [lindex $terminal($name) 2] : ""}]]
    }
    set picture_size [write_map $picture $nodes $macros [lmap source $sources {lrange $source 1 4}] \
      [lrange $worst_node 2 3] $worst_drop [list Software "$script (make report-power)" Source $voltage_path \
        Comment "generated drop map of $net_name of $level at 1.0 times, 0 to [mv $worst_drop] mV"]]
  }

  # report
  set count [llength $failures($net_name)]
  set title "$level $net_name: static IR drop and current density"
  set text "Generated by $script (make report-power) from the sign-off run $run. Do not edit.\n\n"
  append text "$title\n[string repeat = [string length $title]]\n\n"
  append text [expr {$count ? "Result: FAIL, $count failures (listed at the end).\n" : "Result: PASS.\n"}]

  append text [section "Runs read"]
  append text [table {Input Path Identity} [list \
    [list "sign-off run" $run "report.json $version, verdict $verdict, commit $commit"] \
    [list "voltage file" $voltage_path "$node_rows nodes, $expected supply pins in the database"] \
    [list "current file" $current_path "$current_rows segments and vias, solver log counts [expr {$resistors eq "" ? "-" : $resistors}]"] \
    [list "solver script and log" "$script_path, $log_path" "$supply V, [llength $sources] sources"] \
    [list "database" $db_path "sha256 [string range $db_hash 0 15], report.json [string range $odb_hash 0 15] for $odb_key"] \
    [list "EM log" $em_path [expr {$em_summary eq "" ? "-" : $em_summary}]] \
    [list "technology LEF" $tech_lef "DCCURRENTDENSITY, taken as the limit at 125 C"] \
    {*}[expr {$partition eq "" ? {} : [list [list "partition figures" $::env(POWER_PARTITION_FIGURES) \
      [expr {[dict exists $partition_drop $net_name] ? [lindex [dict get $partition_drop $net_name] 1] : "-"}]]]}]]]

  append text [section "Load"]
  if {$power_mw ne ""} {
    append text [format "The sign-off run analysed %.2f mW at %s V. The stated load is %s times that, %.2f mW.\n" \
      $power_mw $supply $load [expr {$power_mw * $load}]]
  }
  append text "The analysis is static and linear, so every drop and current at $load times is the run's figure times $load.\n"
  append text "The limit is $drop_limit mV on each rail, shared between the levels.\n"

  append text [section "Worst drop"]
  if {$level_mv ne ""} {
    lassign $worst_node instance layer x y
    set at_file [format "%s (%.3f, %.3f)" $instance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    append text [table {Load "Drop (mV)" "Of supply" Limit Location} [list \
      [list 1.0 [format %.3f $level_mv] [format %.3f%% [expr {100.0 * $level_mv / 1000.0 / $supply}]] - \
        "sign-off: $signoff_mv mV at $signoff_at"] \
      [list $load [format %.3f [expr {$level_mv * $load}]] [format %.3f%% [expr {100.0 * $level_mv * $load / 1000.0 / $supply}]] \
        "$drop_limit mV" "voltage file: $at_file"]]]
    append text "\nSign-off names one node of the worst voltage. The voltage file holds others at the same voltage.\n"
  } else {
    append text "No drop was read.\n"
  }

  if {$partition ne ""} {
    append text [section "Drop at the partition pins"]
    append text [table [list Instance Shapes "Nodes on shapes" "Terminal node" "Pins, 1.0 (mV)" "Pins, $load (mV)" \
      "$partition, $load (mV)" "Sum, $load (mV)" Result] \
      [lmap row $partition_rows {lreplace $row 3 3 [expr {[lindex $row 3] ? "yes" : "no"}]}]]
    set own_text missing
    if {[dict exists $partition_drop $net_name]} {
      set own_text [format "%.3f mV at 1.0 times" [lindex [dict get $partition_drop $net_name] 0]]
    }
    append text "\nThe sum is the top's drop at the partition's $net_name pins and the partition's own worst drop\n"
    append text "($own_text), both at $load times, against $drop_limit mV. The voltage file holds one node for each\n"
    append text "instance terminal, at the mean place of its pin shapes, which the solver\n"
    append text "joins to every pin shape through 1 mOhm. The partition's pins are therefore at one voltage\n"
    append text "in the top's analysis, and that node gives their drop.\n"
  }

  append text [section "Supply taps"]
  set tap_rows {}
  set toml_taps [expr {[dict exists $taps $net_name] ? [dict get $taps $net_name] : {}}]
  set i 0
  foreach source $sources {
    lassign $source layer x0 y0 x1 y1
    set centre [format "(%.2f, %.2f)" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    set size [format "%.2f x %.2f" [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    lappend tap_rows [list [expr {$i + 1}] $layer $centre $size [lindex $tap_segments $i] \
      [format %.3f [lindex $tap_current $i]] [format %.3f [expr {[lindex $tap_current $i] * $load}]]]
    incr i
  }
  lappend tap_rows [list all - - - [expr [join [concat 0 $tap_segments] +]] [format %.3f $tap_total] [format %.3f [expr {$tap_total * $load}]]]
  if {[llength $toml_taps]} {
    append text "The taps are the power.sources.$net_name points of $config, each fed by sign-off through the box\n"
    append text "around it in its solver script.\n\n"
    foreach tap $toml_taps {
      lassign $tap layer x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set inside 0
      foreach source $sources {
        lassign $source source_layer x0 y0 x1 y1
        if {$source_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        failed $net_name "tap $layer ([lindex $tap 1], [lindex $tap 2]) of $config is not among the sources of $script_path"
      }
    }
  } else {
    append text "$config lists no power.sources.$net_name, so sign-off feeds the net over its own pin shapes, which are the taps.\n\n"
  }
  append text [table [list Tap Layer "Centre (um)" "Size (um)" Segments "Current, 1.0 (mA)" "Current, $load (mA)"] $tap_rows]
  append text "\nA tap's current is the sum over the segments and vias of the current file that join a node\n"
  append text "inside the tap to a node outside it."
  if {$expected_ma ne ""} {
    append text [format " The run's %.2f mW at %s V draw %.2f mA." $power_mw $supply $expected_ma]
  }
  append text "\n"

  append text [section "Current density"]
  append text "Ratios are the current at $load times over [expr {round(100 * $share)}]% of DCCURRENTDENSITY in the technology LEF,\n"
  append text "per um of width on metal and per cut on vias. The worst of each layer is the EM check's ($em_path).\n"
  append text "The EM log gives only that one line per layer, so the ten worst are computed here from the current\n"
  append text "file, the database's shapes and the LEF by the same rules, and the worst of each layer must agree with the log.\n\n"
  set layer_rows {}
  foreach layer [lsort -dictionary [lsort -unique [concat [array names em_worst] [array names ten_worst]]]] {
    if {[info exists em_worst($layer)]} {
      lassign $em_worst($layer) kind judged ratio over location
    } else {
      lassign {- - - - -} kind judged ratio over location
    }
    set computed -
    if {[info exists ten_worst($layer)] && [llength $ten_worst($layer)]} {
      set computed [format %.3f [lindex $ten_worst($layer) 0 0]]
    }
    set examined [expr {[info exists checked($layer)] ? $checked($layer) : "-"}]
    lappend layer_rows [list $layer $kind $judged $ratio $over $computed $examined $location]
  }
  append text [table {Layer Kind Judged "Worst ratio" "Over 1" Computed Examined "Worst segment (EM log)"} $layer_rows]
  append text "\nJudged, worst ratio, over 1 and the segment are the EM log's. Computed is the worst found here\n"
  append text "among the rows examined, which are the rows of the layer with the highest currents.\n"
  append text "\n"
  set worst_rows {}
  foreach layer [lsort -dictionary [array names ten_worst]] {
    set rank 0
    foreach entry $ten_worst($layer) {
      lassign $entry ratio location line
      lappend worst_rows [list $layer [incr rank] [format %.3f $ratio] $location $line]
    }
  }
  append text [table {Layer Rank Ratio Segment "Line of the current file"} $worst_rows]

  append text [section "Drop map"]
  if {$picture_size ne ""} {
    append text ".. image:: [file tail $picture]\n\n"
    append text [format "Drop on %s of %s at 1.0 times, from 0 (dark blue) to %s mV (red), with the colour bar along\n" \
      $net_name $level [mv $worst_drop]]
    append text "the bottom. Each pixel shows its worst node. Macros and partitions are filled with the drop of their\n"
    append text "terminal node, taps are white squares and the worst node is a black cross ([join $picture_size " x "] px).\n"
  } else {
    append text "No map, because no drop was read.\n"
  }

  if {$count} {
    append text [section "Failures"]
    foreach message $failures($net_name) {
      append text "- $message\n"
    }
  }
  set file [open $out/${level}_$net_name.rst w]
  puts -nonewline $file $text
  close $file

  # the top adds only a figure whose rail passed
  if {$level_mv ne "" && !$count} {
    lappend figures_out "drop $net_name [format %.4f $level_mv] $voltage_path"
  }
  if {$level_mv ne ""} {
    puts [format "power %s %s: worst %.3f mV at 1.0, %.3f mV at %s (limit %s mV), taps %.2f mA at 1.0" \
      $level $net_name $level_mv [expr {$level_mv * $load}] $load $drop_limit $tap_total]
  }
  foreach row $partition_rows {
    puts "power $level $net_name: [lindex $row 0] pins [lindex $row 5] mV + $partition [lindex $row 6] mV = [lindex $row 7] mV at $load"
  }
  puts "report-power $level $net_name: $count failures, $out/${level}_$net_name.rst"
}

set file [open $out/$level.figures w]
puts $file "generated by $script (make report-power) from $run"
puts $file [join $figures_out \n]
close $file

set total 0
foreach net $nets {
  incr total [llength $failures($net)]
}
exit [expr {$total > 0}]
