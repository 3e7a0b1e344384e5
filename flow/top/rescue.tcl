source $::env(TOP_FLOW)/plan.tcl

# cells over the partitions
# Buffers that repair puts on nets from the corner pins can land over a partition, where
# no row is within reach of the legalizer. Each such cell moves to the nearest point of
# the band, the west channel or the east strip, and legalization then takes it from there.
set block [ord::get_db_block]
set dbu $::plan(dbu)
set areas [list \
  [list $::plan(core_x0) $::plan(band_y0) $::plan(core_x1) $::plan(band_y1)] \
  [list $::plan(core_x0) $::plan(core_y0) $::plan(west_x) $::plan(core_y1)] \
  [list [expr {$::plan(east_x) + $::plan(bank_w)}] $::plan(core_y0) $::plan(core_x1) $::plan(core_y1)]]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jmem_bank"} {
    lappend banks [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  lassign [$inst getLocation] x y
  set inside 0
  foreach box $banks {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set inside 1
      break
    }
  }
  if {!$inside} continue
  set best ""
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set nx [expr {min(max($x, round($x0 * $dbu)), round($x1 * $dbu) - [[$inst getMaster] getWidth])}]
    set ny [expr {min(max($y, round($y0 * $dbu)), round($y1 * $dbu) - [[$inst getMaster] getHeight])}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
utl::info FLW 941 "rescue: $moved cells moved off the partitions"
