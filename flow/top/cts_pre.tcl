source $::env(TOP_FLOW)/bank_min_views.tcl
# partitions and list macros off the tree builder's net
# The tree builder would put them on a macro tree of their own. The partitions get a
# branch off the trunk and each list macro joins the leaf net of its capture flops,
# both after the tree is built.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "jmem_bank"} {
    set pin [$inst findITerm clk]
  } elseif {[string match RM_IHPSG13_1P_512x32* $master]} {
    set pin [$inst findITerm A_CLK]
  } else {
    continue
  }
  if {[[$pin getNet] getName] ne "clk"} {
    utl::error FLW 950 "cts: [$inst getName] is not clocked by clk"
  }
  $pin disconnect
  incr detached
}
if {$detached != 6} {
  utl::error FLW 951 "cts: expected four partitions and two list macros, found $detached"
}
utl::info FLW 952 "cts: $detached macro clock pins wait for the built tree"

# west channel above the band
# The north partitions face the band, so no net needs this part of the channel. Repair
# and hold buffers that legalization pushed into it from the crowded west end of the band
# could only be reached through its 30 um width, where global routing overflowed, so it
# takes a hard blockage from the tree on.
source $::env(TOP_FLOW)/plan.tcl
set dbu $::plan(dbu)
odb::dbBlockage_create $block [expr {round($::plan(core_x0) * $dbu)}] [expr {round($::plan(band_y1) * $dbu)}] \
  [expr {round($::plan(west_x) * $dbu)}] [expr {round($::plan(core_y1) * $dbu)}]
