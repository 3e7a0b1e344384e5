source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/bank_min_views.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/eco_route.tcl

# rail via stacks in the way of the ECO's routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(TOP_FLOW)/eco_stacks.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> name x y]} {
    utl::error FLW 1048 "eco: unread line in eco_stacks.txt: $line"
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set removed [eco_route_unstack [$block findNet $name] [list $x $y $x $y]]
  if {$removed eq ""} {
    utl::error FLW 1049 "eco: no $name rail via stack at ($x, $y) with a stack on each side of it"
  }
  utl::info FLW 1050 "eco: $removed removed"
}
close $stream

# Extraction orders every wire into paths from the driver, and the detailed router misreads
# them: a turn into an extended point at a port or macro pin becomes a diagonal segment
# (DRT-1010), segments after a via down land a layer too high, and the router's patches
# are lost. Each routed wire is copied into its net's global wire before extraction and put
# back after.
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set copy [odb::dbWire_create $net 1]
  $copy append $wire
  lappend kept $net
}

# extracted parasitics by corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ECO_SPEF)_typ.spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
  regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
  set stream [open $::env(ECO_SPEF)_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

# routed wires back
foreach net $kept {
  odb::dbWire_destroy [$net getWire]
  set copy [$net getGlobalWire]
  set wire [odb::dbWire_create $net]
  $wire append $copy
  odb::dbWire_destroy $copy
  $net setWireOrdered 0
}

set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# pins of every net before the repair
# A resized cell that legalization moves keeps its old wires on pins that are no longer
# there, so the master and place of each pin's cell count too.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# hold, then setup, on the routed layout
# Only new and resized cells may move: the others are locked around legalization.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Only the fill cells make room for the repair. remove_fillers takes the decap cells
# too, and the fill placed after the repair has none.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
# long clock leaf nets
# The reorder buffer's gated trees end in leaf nets of 480 to 660 um from a buf_16 to
# six registers, which saw up to 151 ps of clock slew at the typical corner against
# 150 ps (190 ps at the slow corner). Each clock net with a register clock pin over
# 150 ps at the slow corner gets a buffer at the centre of its loads. The hold repair
# below sees the later clock.
set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.150} continue
  dict set leaves [[$iterm getNet] getName] 1
}
set leaf 0
foreach name [dict keys $leaves] {
  set loads {}
  set first ""
  set x 0.0
  set y 0.0
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$first eq ""} {
      set first $iterm
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $loads]
  incr leaf
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
    -buffer_name clock_leaf_$leaf -net_name clock_leaf_net_$leaf
  [$first getNet] setSigType CLOCK
  utl::info FLW 971 "eco: clock buffer for $count loads of $name"
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# wires of the nets whose pins changed are routed again
set changed 0
set ::eco_routed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::eco_routed $net
    incr changed
  }
}
utl::info FLW 970 "eco: $changed nets to route again"
global_route -end_incremental
eco_route $::env(REPORTS_DIR)/eco_drc.rpt

# rerouted nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  eco_route $::env(REPORTS_DIR)/eco_drc.rpt
  incr rounds
}
source $::env(TOP_FLOW)/antenna_margin.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set left [check_antennas]
if {$left} {
  utl::error FLW 1010 "eco: $left antenna violations left after $rounds repair rounds"
}
write_db $::env(ECO_OUT)
