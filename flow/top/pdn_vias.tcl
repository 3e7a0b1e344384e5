# overlapping TopVia1 arrays
# Where a TopMetal1 strap crosses a list macro's edge, the macro grid's Metal5 strap and
# a rail's via stack both reach it, and their TopVia1 arrays overlap on different cut
# grids (TV1.a, TV1.b). The rail's array goes: its Metal5 pad lies on the macro grid's
# strap, which keeps the rail joined.
set block [ord::get_db_block]
set arrays {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[[[$box getBlockVia] getViaParams] getCutLayer] ne [[ord::get_db_tech] findLayer TopVia1]} continue
      lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $box]
    }
  }
}
set columns [dict create]
foreach array $arrays {
  dict lappend columns [expr {[lindex $array 0] / 20000}] $array
}
set removed {}
dict for {column list} $columns {
  set nearby $list
  foreach next [list [expr {$column - 1}] [expr {$column + 1}]] {
    if {[dict exists $columns $next]} {
      lappend nearby {*}[dict get $columns $next]
    }
  }
  foreach first $list {
    lassign $first x0 y0 x1 y1 net box
    foreach second $nearby {
      lassign $second u0 v0 u1 v1 other
      if {$second eq $first || $other ne $net || ($u0 == $x0 && $v0 == $y0)} continue
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 && $y1 - $y0 < $v1 - $v0} {
        lappend removed $box
        break
      }
    }
  }
}
foreach box [lsort -unique $removed] {
  odb::dbSBox_destroy $box
}
utl::info FLW 977 "pdn: [llength [lsort -unique $removed]] rail TopVia1 arrays under list macro straps removed"
