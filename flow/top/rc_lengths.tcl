# routed length of every signal and clock net by layer, and its via count by cut layer,
# for the wire RC fit (rc_fit.py)
read_db $::env(RC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(RC_LENGTHS) w]
set layers {}
foreach layer [$tech getLayers] {
  lappend layers "[$layer getName]:[$layer getType]:[$layer getRoutingLevel]"
}
puts $out "# dbu [$block getDbUnitsPerMicron] layers [join $layers { }]"
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $out "[$net getName]\t$type\t[join [drt::route_layer_lengths $wire] { }]"
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 990 "rc_lengths: no routed net in $::env(RC_DB)"
}
utl::info FLW 991 "rc_lengths: $count routed nets written to $::env(RC_LENGTHS)"
