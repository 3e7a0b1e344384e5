set level $::env(HANDOFF_LEVEL)
set lef $::env(HANDOFF_LEF)
set failures 0
proc fail {message} {
  puts "HANDOFF FAIL: $::level: $message"
  incr ::failures
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$block getName] ne $level} {
  fail "the database holds [$block getName], not $level"
}
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc box_text {layer box} {
  return "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# ports, pins and macros of the database, for the GDS and Liberty checks
set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
set dump [open $::env(HANDOFF_PINS) w]
puts $dump "die [microns [$die dx]] [microns [$die dy]]"
foreach bterm $bterms {
  set name [$bterm getName]
  puts $dump "port $name [string tolower [$bterm getIoType]] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "pin $name [$bterm getSigType] [box_text [[$box getTechLayer] getName] $box]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro [$inst getMaster]
    puts $dump "macro [$macro getName] [$inst getName] [microns [$box xMin]] [microns [$box yMin]]\
      [microns [$box xMax]] [microns [$box yMax]] [microns [$macro getWidth]] [microns [$macro getHeight]]"
  }
}
close $dump

if {![file readable $lef]} {
  fail "$lef is missing"
  exit 1
}
set libs [[ord::get_db] getLibs]
if {[catch {read_lef $lef} message]} {
  fail "$lef does not read: $message"
  exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {$lib ni $libs} {
    set master [$lib findMaster $level]
  }
}
if {$master eq "" || $master eq "NULL"} {
  fail "$lef has no macro $level"
  exit 1
}

# outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "$lef gives $level [microns [$master getWidth]] x [microns [$master getHeight]] um,\
    the database [microns [$die dx]] x [microns [$die dy]] um"
}

# pins: the same names, directions and shapes as the database's ports
set signals 0
set supplies 0
foreach bterm $bterms {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set direction [string tolower [$bterm getIoType]]
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [box_text [[$box getTechLayer] getName] $box]
    }
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$lef lacks pin $name"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    fail "pin $name is [$mterm getSigType] in $lef, $type in the database"
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    fail "pin $name is [string tolower [$mterm getIoType]] in $lef, $direction in the database"
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [box_text [[$box getTechLayer] getName] $box]
    }
  }
  if {[lsort $found] ne [lsort $expected]} {
    set missing [lmap shape $expected {expr {$shape in $found ? [continue] : $shape}}]
    set extra [lmap shape $found {expr {$shape in $expected ? [continue] : $shape}}]
    fail "pin $name differs from the database: $lef lacks [llength $missing] shapes\
      ([join [lrange $missing 0 1] {, }]) and has [llength $extra] others ([join [lrange $extra 0 1] {, }])"
  }
  if {$type in {POWER GROUND}} {
    incr supplies
    continue
  }
  incr signals
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] != 0 && [$box yMin] != 0 && [$box xMax] != [$die dx] && [$box yMax] != [$die dy]} {
        fail "pin $name at [box_text [[$box getTechLayer] getName] $box] is on no edge"
      }
    }
  }
}
set lef_pins [llength [$master getMTerms]]
if {$lef_pins != $signals + $supplies} {
  fail "$lef has $lef_pins pins, the database [expr {$signals + $supplies}] ports"
}

# obstructions
# Every routing layer below the supply pins is obstructed. On the pins' own layer the
# obstructions, where there are any, cover the rest of the outline and never a pin.
set obstructed {}
foreach obstruction [$master getObstructions] {
  dict lappend obstructed [[$obstruction getTechLayer] getName] $obstruction
}
set pin_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_layers [[$box getTechLayer] getName] $box
    }
  }
}
set tech [$block getTech]
set lowest [tcl::mathfunc::min {*}[lmap layer [dict keys $pin_layers] {[$tech findLayer $layer] getRoutingLevel}]]
for {set number 1} {$number < $lowest} {incr number} {
  set layer [[$tech findRoutingLayer $number] getName]
  if {![dict exists $obstructed $layer]} {
    fail "$lef has no obstruction on $layer"
  }
}
dict for {layer pins} $pin_layers {
  if {![dict exists $obstructed $layer]} continue
  set area 0.0
  foreach box [concat $pins [dict get $obstructed $layer]] {
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  if {abs($area - double([$die dx]) * [$die dy]) > 1.0} {
    fail [format "the obstructions and supply pins on %s cover %.1f um2 of the %.1f um2 outline" $layer \
      [expr {$area / $dbu / $dbu}] [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  }
  foreach box $pins {
    foreach obstruction [dict get $obstructed $layer] {
      if {[$obstruction xMin] < [$box xMax] && [$obstruction xMax] > [$box xMin]
          && [$obstruction yMin] < [$box yMax] && [$obstruction yMax] > [$box yMin]} {
        fail "an obstruction on $layer covers the supply pin at [box_text $layer $box]"
        break
      }
    }
  }
}

if {$failures} {
  puts "handoff-check $level layout: $failures faults"
} else {
  puts "handoff-check $level layout: $lef matches the database ([microns [$die dx]] x [microns [$die dy]] um,\
    $signals signal pins on the edges, $supplies supply pins)"
}
puts "handoff-check $level layout done"
