# instance outlines by unit, for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $stream [format "die die %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "jmem_bank" ? "partition" : "macro"}]
  } else {
    set kind [lindex [split [$inst getName] /] 0]
    if {![string match u_* $kind]} {
      set kind top
    }
  }
  set box [$inst getBBox]
  puts $stream [format "%s %s %.2f %.2f %.2f %.2f" $kind [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  puts $stream [format "pin %s %.2f %.2f %.2f %.2f" [$port getName] \
    [expr {[$box xMin] / double($dbu) - 4}] [expr {[$box yMin] / double($dbu) - 4}] \
    [expr {[$box xMax] / double($dbu) + 4}] [expr {[$box yMax] / double($dbu) + 4}]]
}
close $stream
