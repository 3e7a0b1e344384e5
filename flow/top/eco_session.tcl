source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/bank_min_views.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# One repair (hold or setup), one mode and one corner a session, as sign-off times them.
# With both corners loaded, aclk takes the slow corner's latency up to its gate at the fast
# corner too, and the flow's own SDC leaves hold between clk and aclk out for that reason.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 972 "eco: one corner a session, not $corner"
}
set repair $::env(ECO_REPAIR)
if {$repair ni {hold setup}} {
  utl::error FLW 1019 "eco: repair hold or setup, not $repair"
}
set margin $::env(ECO_MARGIN)
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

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

# extracted parasitics of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ECO_SPEF)_nominal.spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
  utl::error FLW 973 "eco: no C_UNIT line in $nominal"
}
set stream [open $::env(ECO_SPEF)_$corner.spef w]
puts -nonewline $stream $scaled
close $stream
read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef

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
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(ECO_SDC)]]

# The scan enable's shift setup holds about 14 ns and sign-off judges it. A setup session
# in shift mode keeps the margin of the scan paths, and rebuffering the scan enable's tree
# stopped it with RSZ-0074, so that session leaves paths from scan_en alone. The
# exception lives in this session only.
if {$repair eq "setup" && $mode eq "jmem_shift"} {
  set_false_path -setup -from [get_ports scan_en]
}
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
utl::info FLW 974 [format "eco %s: %s %s before, setup %.3f ns, hold %.3f ns" \
  $repair $mode $corner $setup_before $hold_before]

# register pins reached straight from a port with less hold slack than the margin
# Flat timing over both levels takes the port delays from a register nearer the flat
# design's mean clock arrival. On the layout of fb6530e it read rec_data[32] to its
# register 0.044 ns tighter at the fast corner than this session did, and the kit's
# Liberty 0.1.4 took another 0.043 ns, so the path missed by 0.006 ns there. Such a
# register input gets a delay cell at its pin when its hold slack is below
# ECO_PORT_HOLD_MARGIN.
proc port_hold_pins {margin} {
  set pins [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}
set port_short 0
if {$repair eq "hold" && [info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  set port_short [llength [port_hold_pins $::env(ECO_PORT_HOLD_MARGIN)]]
}

if {[dict get [list hold $hold_before setup $setup_before] $repair] >= $margin && !$port_short} {
  write_db $::env(ECO_DB)
  utl::info FLW 975 "eco $repair: nothing to repair"
  exit
}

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
set masters [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the repair, new and resized cells legalized around the locked rest
global_route -start_incremental
# Only the fill cells make room for the repair. remove_fillers takes the decap cells
# too, and the fill placed after the repair has none.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
# The setup repair's buffer removal ended the session with a segmentation fault
# (Resizer::stitchTrees under UnbufferMove, at iteration 100 of the shift-mode session on
# the layout of release 1.1), so that move is left out; sizing, pin swaps, buffering,
# cloning and load splitting stay.
if {$repair eq "setup"} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -verbose
} else {
  repair_timing -hold -hold_margin $margin -verbose
}

# port inputs to their registers
if {$repair eq "hold" && [info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [port_hold_pins $::env(ECO_PORT_HOLD_MARGIN)] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port_delay_${mode}_$count -net_name eco_port_delay_net_${mode}_$count
    incr count
  }
  utl::info FLW 1051 [format "eco hold: %d delay cells at register inputs from ports, hold %.3f ns" \
    $count [worst_slack -min]]
}

utl::info FLW 1020 [format "eco %s: %s %s after, setup %.3f ns, hold %.3f ns (placement parasitics on new nets)" \
  $repair $mode $corner [worst_slack -max] [worst_slack -min]]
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
utl::info FLW 976 "eco $repair: $changed nets to route again"
global_route -end_incremental
source $::env(TOP_FLOW)/eco_route.tcl
eco_route $::env(REPORTS_DIR)/eco_${repair}_drc.rpt
# rerouted nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  eco_route $::env(REPORTS_DIR)/eco_${repair}_drc.rpt
  incr rounds
}
source $::env(TOP_FLOW)/antenna_margin.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set left [check_antennas]
if {$left} {
  utl::error FLW 1011 "eco $repair: $left antenna violations left after $rounds repair rounds"
}
write_db $::env(ECO_DB)
