source $::env(TOP_FLOW)/plan.tcl

# test and reset trunk up the west channel
# The test and reset pins sit at the southwest corner, and their nets reach the band and
# the partitions' pins. Left alone, the buffers that repair puts on them follow the
# Steiner tree across the southwest partition, where no row can take them. One buffer per
# net at the band's west end makes the net run up the west channel first.
set block [ord::get_db_block]
set dbu $::plan(dbu)
set trunk_x [expr {round(($::plan(core_x0) + 4.8) * $dbu)}]
set trunk_y [expr {round($::plan(band_y0) * $dbu)}]
set band_floor [expr {round(($::plan(band_y0) - 20.0) * $dbu)}]
set master [[ord::get_db] findMaster sg13g2_buf_4]

# A port's own buffer from buffer_ports stands between the port and the net to split.
proc beyond_port_buffer {net port_side} {
  foreach pin [$net getITerms] {
    set cell [$pin getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set other [expr {$port_side eq "input" ? [$cell findITerm X] : [$cell findITerm A]}]
      return [$other getNet]
    }
  }
  return $net
}

set count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
  lassign [$port getFirstPinLocation] found x y
  if {!$found || $y >= $trunk_y} continue
  set direction [expr {[$port getIoType] eq "INPUT" ? "input" : "output"}]
  set net [beyond_port_buffer [$port getNet] $direction]
  if {$direction eq "input"} {
    set moved {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [lindex [$pin getAvgXY] 2] >= $band_floor} {
        lappend moved $pin
      }
    }
  } else {
    set moved {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend moved $pin
      }
    }
  }
  if {![llength $moved]} continue

  # Inputs: the loads in the band and the partitions move behind the trunk buffer.
  # Outputs: the driver feeds the trunk buffer, which drives the rest of the net.
  set name [string map {[ _ ] {}} [$port getName]]
  set trunk [odb::dbInst_create $block $master trunk_$name]
  set branch [odb::dbNet_create $block trunk_${name}_net]
  foreach pin $moved {
    $pin disconnect
    $pin connect $branch
  }
  if {$direction eq "input"} {
    [$trunk findITerm A] connect $net
    [$trunk findITerm X] connect $branch
  } else {
    [$trunk findITerm A] connect $branch
    [$trunk findITerm X] connect $net
  }
  $trunk setLocation $trunk_x $trunk_y
  $trunk setPlacementStatus PLACED
  incr count
}
global_connect
utl::info FLW 940 "trunk: $count test and reset nets buffered at the band's west end"
