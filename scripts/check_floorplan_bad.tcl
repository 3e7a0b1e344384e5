read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro [$block findInst u_mem1/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus LOCKED

set pin [lindex [[$block findBTerm {req_data[0]}] getBPins] 0]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
foreach box [$pin getBoxes] {
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer 1200000 [expr {[$die yMax] - 1000}] 1200200 [$die yMax]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    set box [[$block findInst u_mem0/u_macro] getBBox]
    $inst setLocation [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMin] + 20 * $dbu}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCD] disconnect
    break
  }
}

write_db $::env(CHECK_DB)
