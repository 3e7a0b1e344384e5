read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set stream [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $stream "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(u_\w+)/} [$inst getName] -> module]} {
    set kind $module
  } else {
    set kind top
  }
  puts $stream "$kind cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {Metal2 Metal4}} {
        puts $stream "pin [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {Metal5 TopMetal1}} {
        puts $stream "$layer [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $stream
