set failures 0
proc fail {message} {
  puts "VIEWS FAIL: $message"
  incr ::failures
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(VIEWS_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $::env(VIEWS_DESIGN)]
if {$master eq "NULL"} {
  fail "$lef has no macro $::env(VIEWS_DESIGN)"
  exit 1
}

# outline
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {$width != $die_width || $height != $die_height} {
  fail [format "%s is %.3f x %.3f um, the placed die %.3f x %.3f um" $lef $width $height $die_width $die_height]
}

# pins: signals on the south edge, supplies on TopMetal1
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    lappend supplies $name
    continue
  }
  incr signals
  foreach box $boxes {
    if {[$box yMin] != 0} {
      fail [format "pin %s is at y = %.3f um, off the south edge" $name [expr {[$box yMin] / double($dbu)}]]
    }
  }
}
set expected 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr expected
  }
}
if {$signals != $expected} {
  fail "$lef has $signals signal pins, the placed partition $expected ports"
}
foreach type {POWER GROUND} {
  set nets [lmap net [$block getNets] {expr {[$net isSpecial] && [$net getSigType] eq $type ? [$net getName] : [continue]}}]
  foreach net $nets {
    if {$net ni $supplies} {
      fail "$lef lacks the supply pin $net"
    }
  }
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts [format "views: %s is %.2f x %.2f um with %d signal pins on the south edge and supplies %s on TopMetal1" \
  $lef $width $height $signals [lsort $supplies]]
