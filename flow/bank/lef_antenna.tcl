read_db $::env(ANTENNA_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $::env(ANTENNA_LEF)
set out $lef
if {[info exists ::env(ANTENNA_LEF_OUT)] && $::env(ANTENNA_LEF_OUT) ne ""} {
  set out $::env(ANTENNA_LEF_OUT)
}
set repair_out ""
if {[info exists ::env(ANTENNA_LEF_REPAIR)]} {
  set repair_out $::env(ANTENNA_LEF_REPAIR)
}

proc value_of {values args} {
  set keys [lrange $args 0 end-1]
  if {[dict exists $values {*}$keys]} {
    return [dict get $values {*}$keys]
  }
  return [lindex $args end]
}

# pin values of the cells and macros
# The Tcl binding of odb has no type for the list of value and layer pairs that
# dbMTerm and dbTechAntennaPinModel return, so the values are taken from the
# database's own LEF writer rather than from the kit's files.
set gate_area [dict create]
set diff_area [dict create]
set partial_area [dict create]
foreach lib [$db getLibs] {
  set stream [file tempfile scratch]
  close $stream
  odb::write_lef $lib $scratch
  set stream [open $scratch]
  set text [read $stream]
  close $stream
  file delete $scratch
  foreach line [split $text \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> value]} {
      if {$value > [value_of $gate_area $master $pin 0]} {
        dict set gate_area $master $pin $value
      }
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> value]} {
      if {$value > [value_of $diff_area $master $pin 0]} {
        dict set diff_area $master $pin $value
      }
    } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> value layer]} {
      dict set partial_area $master $pin $layer $value
    }
  }
}

# layers from Metal1 up, in manufacturing order
set stack {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] >= [[$tech findRoutingLayer 1] getNumber]} {
    lappend stack $layer
  }
}
foreach layer $stack {
  set number([$layer getName]) [$layer getNumber]
  set routing([$layer getName]) [expr {[$layer getType] eq "ROUTING"}]
}

proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr {$i - 1}]]
    set right [lindex $xs $i]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

proc find {element} {
  upvar parent parent
  set root $element
  while {$parent($root) != $root} {
    set root $parent($root)
  }
  while {$parent($element) != $root} {
    set next $parent($element)
    set parent($element) $root
    set element $next
  }
  return $root
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# pin_antenna: the inside values of one signal pin, from the routed wire of its net
# Every shape of the net and every pin shape on it is an element. Elements join in
# the order the layers are made, so each query at a layer sees only what exists then.
proc pin_antenna {bterm} {
  global stack number routing gate_area diff_area partial_area dbu
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -code error "net [$net getName] has no routed wire"
  }

  # elements: layer, rect, owner
  set elements {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {![info exists number($layer)]} continue
          lappend elements [list $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] wire]
        }
      } else {
        set box [$shape getBox]
        set layer [[$shape getTechLayer] getName]
        if {![info exists number($layer)]} continue
        lappend elements [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] wire]
      }
    }
  }
  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend pin_layers $number($layer)
      lappend elements [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin]
    }
  }
  set pin_number [tcl::mathfunc::max {*}$pin_layers]
  set iterms [$net getITerms]
  for {set i 0} {$i < [llength $iterms]} {incr i} {
    set iterm [lindex $iterms $i]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set layer [$layer getName]
      if {![info exists number($layer)]} continue
      lappend elements [list $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $i]
    }
  }

  # connections, each made at the later of its two layers
  set count [llength $elements]
  set by_layer [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend by_layer [lindex $elements $i 0] $i
  }
  set edges {}
  set first_of [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $elements $i] layer rect owner
    if {$owner ne "wire"} {
      if {[dict exists $first_of $owner]} {
        lappend edges [list $number($layer) [dict get $first_of $owner] $i]
      } else {
        dict set first_of $owner $i
      }
    }
  }
  dict for {layer members} $by_layer {
    set length [llength $members]
    for {set a 0} {$a < $length} {incr a} {
      set i [lindex $members $a]
      set rect [lindex $elements $i 1]
      for {set b [expr {$a + 1}]} {$b < $length} {incr b} {
        set j [lindex $members $b]
        if {[touches $rect [lindex $elements $j 1]]} {
          lappend edges [list $number($layer) $i $j]
        }
      }
    }
    if {$routing($layer)} continue
    foreach neighbour [dict keys $by_layer] {
      if {!$routing($neighbour) || abs($number($neighbour) - $number($layer)) != 1} continue
      foreach i $members {
        set rect [lindex $elements $i 1]
        foreach j [dict get $by_layer $neighbour] {
          if {[overlaps $rect [lindex $elements $j 1]]} {
            lappend edges [list [expr {max($number($layer), $number($neighbour))}] $i $j]
          }
        }
      }
    }
  }
  set edges [lsort -integer -index 0 $edges]

  # gate and diffusion of each instance pin
  set gates {}
  for {set i 0} {$i < [llength $iterms]} {incr i} {
    set iterm [lindex $iterms $i]
    set master [[$iterm getInst] getMaster]
    set mterm [$iterm getMTerm]
    set gate($i) 0.0
    if {[$mterm getIoType] eq "INPUT"} {
      set gate($i) [value_of $gate_area [$master getName] [$mterm getName] 0.0]
    }
    set diff($i) [value_of $diff_area [$master getName] [$mterm getName] 0.0]
    set inside($i) [value_of $partial_area [$master getName] [$mterm getName] {}]
    if {$gate($i) > 0} {
      lappend gates $i
      set car($i) 0.0
    }
  }

  # join the elements layer by layer
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set pin_element [dict get $first_of pin]
  set next 0
  set metal {}
  set cut {}
  set joined {}
  foreach layer $stack {
    set name [$layer getName]
    set level $number($name)
    while {$next < [llength $edges] && [lindex $edges $next 0] <= $level} {
      lassign [lindex $edges $next] - i j
      set root_i [find $i]
      set root_j [find $j]
      if {$root_i != $root_j} {
        set parent($root_i) $root_j
      }
      incr next
    }
    if {$level <= $pin_number && $routing($name)} {

      # inside cumulative ratio of each gate below the pin layer
      set rects [dict create]
      foreach i [value_of $by_layer $name {}] {
        if {[lindex $elements $i 2] eq "wire"} {
          dict lappend rects [find $i] [lindex $elements $i 1]
        }
      }
      set loads [dict create]
      foreach i $gates {
        set root [find [dict get $first_of $i]]
        dict set loads $root [expr {[value_of $loads $root 0.0] + $gate($i)}]
      }
      foreach i $gates {
        set root [find [dict get $first_of $i]]
        if {[dict exists $rects $root]} {
          set area [expr {[union_area [dict get $rects $root]] / double($dbu) / $dbu}]
          set car($i) [expr {$car($i) + $area / [dict get $loads $root]}]
        }
      }
    }
    if {$level < $pin_number} continue

    # inside metal and cuts on the pin's side
    set pin_root [find $pin_element]
    set names [list $name]
    if {$level == $pin_number} {
      set names [lmap layer $stack {expr {$number([$layer getName]) <= $level ? [$layer getName] : [continue]}}]
    }
    foreach part $names {
      set rects {}
      foreach i [value_of $by_layer $part {}] {
        if {[lindex $elements $i 2] eq "wire" && [find $i] == $pin_root} {
          lappend rects [lindex $elements $i 1]
        }
      }
      set area [expr {[union_area $rects] / double($dbu) / $dbu}]
      for {set i 0} {$i < [llength $iterms]} {incr i} {
        if {[dict exists $inside($i) $part] && [find [dict get $first_of $i]] == $pin_root} {
          set area [expr {$area + [dict get $inside($i) $part]}]
        }
      }
      if {$area > 0} {
        if {$routing($part)} {
          lappend metal $part $area
        } else {
          lappend cut $part $area
        }
      }
    }

    # gates and diffusion that join the pin here
    if {!$routing($name)} continue
    for {set i 0} {$i < [llength $iterms]} {incr i} {
      if {![dict exists $first_of $i] || [dict exists $joined $i]} continue
      if {[find [dict get $first_of $i]] == $pin_root} {
        dict set joined $i $name
      }
    }
  }

  set result [dict create metal $metal cut $cut gate {} diff {} car 0.0 \
    pin_layer [lindex [lmap layer $stack {expr {$number([$layer getName]) == $pin_number ? [$layer getName] : [continue]}}] 0]]
  set open {}
  for {set i 0} {$i < [llength $iterms]} {incr i} {
    if {$gate($i) == 0 && $diff($i) == 0} continue
    if {![dict exists $joined $i]} {
      set iterm [lindex $iterms $i]
      lappend open "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $open]} {
    return -code error "net [$net getName] does not reach [join $open {, }] through its wire"
  }
  foreach key {gate diff} {
    set total 0.0
    set values {}
    foreach layer $stack {
      set name [$layer getName]
      set added 0.0
      dict for {i at} $joined {
        if {$at eq $name} {
          set added [expr {$added + [set ${key}($i)]}]
        }
      }
      if {$added > 0} {
        set total [expr {$total + $added}]
        lappend values $name $total
      }
    }
    dict set result $key $values
  }
  foreach i $gates {
    dict set result car [expr {max([dict get $result car], $car($i))}]
  }
  return $result
}

# annotate every signal pin
set inputs 0
set outputs 0
set unused {}
set diodes 0
set gates_above 0
set drivers_above 0
set largest [dict create gate {0 -} diff {0 -} metal {0 -} car {0 -}]
set diff_layers [dict create]
set statements [dict create]
set repair_statements [dict create]
set repair_dropped 0
set failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [$bterm getIoType]

  # A port that reaches nothing inside (test_mode of the partition) has no values to
  # give, so it is listed in the summary and gets no statement.
  set net [$bterm getNet]
  if {$direction eq "INPUT" && [llength [$net getITerms]] == 0 && [$net getWire] eq "NULL"} {
    lappend unused $name
    continue
  }
  if {[catch {pin_antenna $bterm} values]} {
    lappend failures "$name: $values"
    continue
  }
  set gate [dict get $values gate]
  set diff [dict get $values diff]
  if {$direction eq "INPUT" && ![llength $gate]} {
    lappend failures "$name: input reaches no gate"
    continue
  }
  if {$direction eq "OUTPUT" && ![llength $diff]} {
    lappend failures "$name: output reaches no driver"
    continue
  }
  if {$direction ni {INPUT OUTPUT}} {
    lappend failures "$name: direction $direction"
    continue
  }
  incr [expr {$direction eq "INPUT" ? "inputs" : "outputs"}]

  set lines {}
  foreach {layer area} [dict get $values metal] {
    lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
    if {$area > [lindex [dict get $largest metal] 0]} {
      dict set largest metal [list $area "$name $layer"]
    }
  }
  foreach {layer area} [dict get $values cut] {
    lappend lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $layer]
  }
  foreach {layer area} $diff {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $area $layer]
  }
  if {[llength $diff] && $direction eq "INPUT"} {
    incr diodes
  }
  if {[llength $gate] && $direction eq "INPUT" && [lindex $gate 0] ne [dict get $values pin_layer]} {
    incr gates_above
  }
  if {[llength $diff] && $direction eq "OUTPUT"} {
    if {[lindex $diff 0] ne [dict get $values pin_layer]} {
      incr drivers_above
    }
    dict incr diff_layers [lindex $diff 0]
    if {[lindex $diff end] > [lindex [dict get $largest diff] 0]} {
      dict set largest diff [list [lindex $diff end] $name]
    }
  }
  foreach {layer area} $gate {
    lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $area $layer]
  }
  if {[llength $gate] && [lindex $gate end] > [lindex [dict get $largest gate] 0]} {
    dict set largest gate [list [lindex $gate end] $name]
  }
  if {$direction eq "INPUT" && [dict get $values car] > 0} {
    lappend lines [format "    ANTENNAMAXAREACAR %.2f LAYER %s ;" [dict get $values car] [dict get $values pin_layer]]
    if {[dict get $values car] > [lindex [dict get $largest car] 0]} {
      dict set largest car [list [dict get $values car] $name]
    }
  }
  dict set statements $name [join $lines \n]

  # check_antennas credits a pin's diffusion from the pin's own layer up, whatever its
  # LAYER says, so the copy that the top's repair reads leaves out diffusion joined
  # above the pin layer. A top net is then repaired as if that driver were absent.
  set pin_number $number([dict get $values pin_layer])
  set kept {}
  foreach line $lines {
    if {[regexp {ANTENNADIFFAREA \S+ LAYER (\S+)} $line -> layer] && $number($layer) > $pin_number} {
      incr repair_dropped
      continue
    }
    lappend kept $line
  }
  dict set repair_statements $name [join $kept \n]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "lef-antenna: $failure"
  }
  utl::error FLW 940 "lef-antenna: [llength $failures] signal pins of [$block getName] cannot be annotated"
}

# statements after the pin's ports, in the order of the LEF pin syntax
set stream [open $lef]
set text [read $stream]
close $stream
if {[regexp {ANTENNA[A-Z]+} $text]} {
  utl::error FLW 941 "lef-antenna: $lef already has antenna statements"
}
proc write_annotated {text statements out} {
  set written {}
  set lines {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      if {[dict exists $statements $pin]} {
        if {[dict get $statements $pin] ne ""} {
          lappend lines [dict get $statements $pin]
        }
        lappend written $pin
      }
      set pin ""
    }
    lappend lines $line
  }
  set missing [lmap name [dict keys $statements] {expr {$name in $written ? [continue] : $name}}]
  if {[llength $missing]} {
    utl::error FLW 942 "lef-antenna: the abstract lacks the pins [lrange $missing 0 4] ([llength $missing] in all)"
  }
  file mkdir [file dirname $out]
  set stream [open $out w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

write_annotated $text $statements $out
if {$repair_out ne ""} {
  write_annotated $text $repair_statements $repair_out
  puts [format "lef-antenna: %s for the top's repair, %d diffusion statements above the pin layer left out" \
    $repair_out $repair_dropped]
}

set joins {}
dict for {layer pins} $diff_layers {
  lappend joins "$layer $pins"
}
puts [format "lef-antenna: %s from %s: %d input pins (%d with diodes, %d with their first gate above the pin layer), %d output pins (driver first joined on %s, %d above the pin layer), unused inputs {%s}, largest gate area %.4f um2 (%s), output diffusion %.4f um2 (%s), partial metal %.4f um2 (%s), inside ratio %.2f (%s)" \
  $out $::env(ANTENNA_DB) $inputs $diodes $gates_above $outputs [join $joins {, }] $drivers_above [join $unused { }] \
  {*}[dict get $largest gate] {*}[dict get $largest diff] {*}[dict get $largest metal] {*}[dict get $largest car]]
