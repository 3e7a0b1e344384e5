source $::env(TOP_FLOW)/bank_min_views.tcl
source $::env(TOP_FLOW)/plan.tcl

# routing layers and reserve
# About 1,200 nets cross the band's centre line, and only Metal3 and Metal5 run across
# it (855 tracks each in the band). With 0.3 on every layer the placed top overflowed by
# 3,706 there after ten rounds. Metal3 and Metal5 keep less in reserve, and Metal1 joins
# as a third horizontal layer: with the tree, the hold buffers and the partition-edge
# diodes in, Metal2 to TopMetal1 alone still overflowed after thirty rounds. Where a
# TopMetal1 strap crosses the band, its via stacks down to the rails take Metal3 and Metal5
# tracks at every row, and the strap at x = 1,892 um still overflowed by 19 with 0.1 on
# Metal5, which carries nothing else in the band.
set_routing_layers -signal Metal1-TopMetal1
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0
set_global_routing_layer_adjustment TopMetal1 0.15

# no top wiring in the partitions' edge strips
# The abstract leaves a few microns free on Metal1 to Metal5 along two edges of each
# partition. Global routing used them, and the die's margins, as detours round the band
# along the north and south edges, and repair then put buffers there, out of reach of any
# row. The top crosses a partition only on TopMetal1.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "jmem_bank"} continue
  set box [$bank getBBox]
  if {[$box yMin] >= round($::plan(band_y1) * $::plan(dbu))} {
    set y0 [expr {[$box yMin] + 2 * $::plan(dbu)}]
    set y1 [$die yMax]
  } else {
    set y0 [$die yMin]
    set y1 [expr {[$box yMax] - 2 * $::plan(dbu)}]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
}

# clock nets on the default rule
# The tree builder gives its upper nets double spacing. The router dropped it anyway on
# the reorder buffer's gated trees after thirty rounds with overflow at the band centre,
# so it is taken off every clock net before the first round.
set block [ord::get_db_block]
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 964 "global route: non-default rule taken off $ndr_nets clock nets"

# diodes at the partition edge
# check_antennas sees of a partition only its abstract's largest gate and diffusion
# areas, so a net across its edge can break the rule in the GDS while the check passes.
# Every partition input and every gate that a partition output drives gets an antenna
# diode beside it, until the flat antenna check shows which can go.
set dbu $::plan(dbu)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "jmem_bank"} continue
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pins [list $iterm]
    } else {
      set pins {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend pins $load
        }
      }
    }
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master partition_diode_[incr diodes]]
      $diode setLocation [expr {max($x, round($::plan(core_x0) * $dbu))}] \
        [expr {min(max($y, round($::plan(band_y0) * $dbu)), round(($::plan(band_y1) - 3.78) * $dbu))}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 960 "global route: $diodes antenna diodes at the partition edge"

# margins of the repair after global routing
# With the kit's platform wire RC, the estimate here read the routed top's long paths up
# to 1.26 ns better than extraction (u_seq/lowest[24]: +1.24 ns on a global route of the
# placed top of d89a275, -0.016 ns at its sign-off), and the reorder buffer's return
# paths at the fast corner up to 0.23 ns worse in hold, so earlier runs repaired setup
# to a margin of 1.1 ns and hold only below -0.25 ns. On the wire RC fitted to that
# route's extraction (set_rc.tcl) the same global route reads u_seq/lowest[24] at
# -0.356 ns and the worst hold at the fast corner at +0.048 ns (sign-off: +0.050 ns).
# Setup is repaired to the margin that TOP_GRT_SETUP_MARGIN gives, hold to zero.
source $::env(TOP_FLOW)/set_rc.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) 0.0
