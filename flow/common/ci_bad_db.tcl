read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CHECK_DB)
