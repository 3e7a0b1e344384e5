source $::env(TOP_FLOW)/plan.tcl

# Places one instance with its bounding box's lower-left corner at x y (um). odb is used
# rather than place_macro, which snaps mirrored copies off the core edge.
proc place_fixed {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# partitions in 2x2 around the band, pin edges facing it
# Banks go to the quadrants in name order. The mirrored copies keep every pin edge on the
# band and every clock pin at the inner corner.
set banks [instances_of jmem_bank]
if {[llength $banks] != 4} {
  error "expected four jmem_bank instances, found [llength $banks]"
}
set quadrants [list \
  [list R0   $::plan(west_x) $::plan(band_y1)] \
  [list MY   $::plan(east_x) $::plan(band_y1)] \
  [list MX   $::plan(west_x) $::plan(core_y0)] \
  [list R180 $::plan(east_x) $::plan(core_y0)]]
foreach bank $banks quadrant $quadrants {
  lassign $quadrant orientation x y
  place_fixed $bank $x $y $orientation
}

# list macros side by side in the band, east of the northeast partition's pins, pins facing down
# West of the centre the band carries the record, list and register buses toward the
# crossbar, so the macros stand in its east half against the northeast partition, just
# past that partition's pin row.
set lists [instances_of RM_IHPSG13_1P_512x32*]
set list_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set list_w [expr {[$list_master getWidth] / $::plan(dbu)}]
set list_h [expr {[$list_master getHeight] / $::plan(dbu)}]
set list_gap 40.32
set pins_east 0
foreach pin [[[ord::get_db_block] findInst [lindex $banks 1]] getITerms] {
  if {[[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
    set pins_east [expr {max($pins_east, [[$pin getBBox] xMax] / $::plan(dbu))}]
  }
}
set x [expr {ceil(($pins_east + 40.0) / 0.48) * 0.48}]
set y [expr {floor(($::plan(band_y1) - 10.0 - $list_h) / 0.42) * 0.42}]
if {$x + 2 * $list_w + $list_gap > $::plan(core_x1) - 200.0} {
  error "list macros from x [format %.2f $x] leave no room for the east output stage"
}
foreach list $lists {
  place_fixed $list $x $y R0
  set x [expr {$x + $list_w + $list_gap}]
}

# keep-outs
# Cells stay 10 um clear of the list macros, and the centre channels between the
# partitions stay free of cells so that they carry only wires.
set block [ord::get_db_block]
set dbu $::plan(dbu)
foreach list $lists {
  set box [[$block findInst $list] getBBox]
  set halo [expr {round(10.0 * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set channel_x0 [expr {round(($::plan(west_x) + $::plan(bank_w)) * $dbu)}]
set channel_x1 [expr {round($::plan(east_x) * $dbu)}]
odb::dbBlockage_create $block $channel_x0 [expr {round($::plan(core_y0) * $dbu)}] \
  $channel_x1 [expr {round($::plan(band_y0) * $dbu)}]
odb::dbBlockage_create $block $channel_x0 [expr {round($::plan(band_y1) * $dbu)}] \
  $channel_x1 [expr {round($::plan(core_y1) * $dbu)}]

# The west channel beside the partitions and the east strip keep soft blockages: the
# global placer leaves them to the band, and clock and repair buffers may still land there.
set strip_x0 [expr {round(($::plan(east_x) + $::plan(bank_w)) * $dbu)}]
set strip_x1 [expr {round($::plan(core_x1) * $dbu)}]
set west_x0 [expr {round($::plan(core_x0) * $dbu)}]
set west_x1 [expr {round($::plan(west_x) * $dbu)}]
foreach {x0 x1} [list $west_x0 $west_x1 $strip_x0 $strip_x1] {
  if {$x1 <= $x0} continue
  foreach {y0 y1} [list $::plan(core_y0) $::plan(band_y0) $::plan(band_y1) $::plan(core_y1)] {
    set keepout [odb::dbBlockage_create $block $x0 [expr {round($y0 * $dbu)}] $x1 [expr {round($y1 * $dbu)}]]
    $keepout setSoft
  }
}

foreach inst [concat $banks $lists] {
  set box [[$block findInst $inst] getBBox]
  puts [format "macro %s %s at %.2f %.2f to %.2f %.2f" $inst [[$block findInst $inst] getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
