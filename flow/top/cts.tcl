source $::env(TOP_FLOW)/plan.tcl
source $::env(TOP_FLOW)/clock_arrival.tcl
set block [ord::get_db_block]
set dbu $::plan(dbu)

# list macros on the leaf net of their capture flops
# The flops that capture a macro's outputs are found from its A_DOUT nets, and the
# macro takes the clock net that most of them share, so that skew between the macro
# and its capture flops stays out of the read path.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x32* [[$inst getMaster] getName]]} continue
  set leaves [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {![$load isInputSignal] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      dict incr leaves [[$clock_pin getNet] getName]
    }
  }
  if {![dict size $leaves]} {
    utl::error FLW 953 "cts: no capture flops found at the outputs of [$inst getName]"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  connect_pin $leaf [$inst getName]/A_CLK
  utl::info FLW 954 "cts: [$inst getName] joins $leaf ([dict get $leaves $leaf] of [tcl::mathop::+ {*}[dict values $leaves]] capture flops)"
}

# partition branch
# The partitions' clock pins get a trunk of their own from the port, up the west channel
# and along the band's centre line to the partitions' inner corners. Buffers are inserted
# from the pins back to the port, so each new one drives the last.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jmem_bank"} continue
  connect_pin clk [$inst getName]/clk
  lappend partition_pins [$inst getName]/clk
}
set ::trunk_x [expr {$::plan(core_x0) + 12.0}]
set ::centre_x [expr {$::plan(west_x) + $::plan(bank_w) + $::env(CENTRE_CHANNEL) / 2.0}]
set stops [list [list $::centre_x $::plan(band_mid)]]
for {set x [expr {$::centre_x - 500.0}]} {$x > $::trunk_x + 250.0} {set x [expr {$x - 500.0}]} {
  lappend stops [list $x $::plan(band_mid)]
}
for {set y $::plan(band_mid)} {$y > 250.0} {set y [expr {$y - 500.0}]} {
  lappend stops [list $::trunk_x $y]
}
estimate_parasitics -placement
set ::partition_buffers {}
set loads [get_pins $partition_pins]
set index 0
foreach stop $stops {
  incr index
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $stop \
    -buffer_name clk_partition_ -net_name clk_partition_net_]
  lappend ::partition_buffers [get_full_name $buffer]
  set loads [get_pins -of_objects $buffer -filter "direction == input"]
}
utl::info FLW 955 "cts: partition branch of $index buffers from the port"

# clock nets within the fanout limit
# Liberty allows a fanout of eight. The builder's root of the aclk tree drove up to 32
# buffers and one of its delay buffers 20, and a list macro on a full leaf makes nine.
# Loads past eight go behind new buffers, in groups by position, and macros stay on the
# net they have.
set master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver ""
  set macros {}
  set movable {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend movable [list $x $y $iterm]
    }
  }
  set count [expr {[llength $macros] + [llength $movable]}]
  if {$driver eq "" || $count <= 8} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {$count <= 15} {
    set far {}
    foreach load $movable {
      lassign $load x y
      lappend far [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [lindex $load 2]]
    }
    set far [lsort -real -index 0 -decreasing $far]
    set groups [list [lrange $far 0 [expr {$count - 8}]]]
  } else {
    set size [expr {int(ceil([llength $movable] / double(8 - [llength $macros])))}]
    set size [expr {max($size, int(ceil([llength $movable] / 8.0)))}]
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $movable]]
    set groups {}
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
      lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    }
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master clk_fanout_$split]
    set branch [odb::dbNet_create $block clk_fanout_net_$split]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load end]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
global_connect
utl::info FLW 971 "cts: $split buffers keep clock nets within a fanout of eight"

# timing on the built tree
# The partitions' registers see their pin's arrival plus their own insertion, which
# TOP_BANK_INSERTION gives as early and late figures by corner.
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/set_rc.tcl
set_propagated_clock [all_clocks]

proc mean_arrivals {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]}]
  }
  return [expr {$sum / (2.0 * [llength $pins])}]
}

proc clock_balance {} {
  estimate_parasitics -placement
  worst_slack -max
  set groups [clock_sink_groups]
  set top_pins {}
  dict for {group pins} $groups {
    if {$group ne "partition"} { lappend top_pins {*}$pins }
  }
  set balance {}
  foreach {corner first last} $::env(TOP_BANK_INSERTION) {
    set top [mean_arrivals $top_pins $corner]
    set partition [expr {[mean_arrivals [dict get $groups partition] $corner] + ($first + $last) / 2.0}]
    lappend balance $corner [expr {$partition - $top}]
    utl::info FLW 956 [format "cts: %s mean arrival top %.3f ns, partition registers %.3f ns" $corner $top $partition]
  }
  return $balance
}

# Puts count delay cells in a chain in front of the given load pins.
proc insert_delay {loads location count} {
  for {set step 0} {$step < $count} {incr step} {
    set cell [insert_buffer -buffer_cell $::delay_cell -load_pins $loads -location $location \
      -buffer_name clk_delay_ -net_name clk_delay_net_]
    set loads [get_pins -of_objects $cell -filter "direction == input"]
    lappend ::delay_cells [get_full_name $cell]
  }
}

set ::delay_cell sg13g2_buf_4
set ::delay_cells {}

# aclk gate
# The tree builder finds no timing path to the aclk registers and pads the gate's clock
# input with a chain of about 36 buffers. The chain is removed and the branch is matched
# to the core clock's registers below.
set padding {}
foreach cell [get_cells -quiet u_aclk_gate/delaybuf_*] {
  lappend padding [get_full_name $cell]
}
if {[llength $padding]} {
  remove_buffers {*}[get_cells $padding]
}
utl::info FLW 958 "cts: [llength $padding] padding buffers removed from the aclk gate"
set gate_clock [get_pins u_aclk_gate/u_icg/CLK]
lassign [[$block findInst u_aclk_gate/u_icg] getLocation] gate_x gate_y
set gate_x [expr {$gate_x / double($dbu)}]
set gate_y [expr {$gate_y / double($dbu)}]
estimate_parasitics -placement
worst_slack -max
set groups [clock_sink_groups]
set core_pins {}
dict for {group pins} $groups {
  if {$group ni {partition u_aclk_gate/u_icg}} { lappend core_pins {*}$pins }
}
set early [expr {[mean_arrivals $core_pins slow] - [mean_arrivals [dict get $groups u_aclk_gate/u_icg] slow]}]
set count [expr {max(0, int(round($early / 0.1)))}]
insert_delay $gate_clock [list $gate_x $gate_y] $count
utl::info FLW 959 [format "cts: aclk registers %.3f ns early at the slow corner, %d delay cells at the gate" $early $count]

# partitions against the top
# Delay cells go in front of the partition branch if the partition registers come early,
# or in front of the top's own tree if they come late, until the slow corner's means meet.
set late [dict get [clock_balance] slow]
if {$late < 0} {
  set loads [get_pins [lindex $::partition_buffers 0]/A]
  set location [list $::centre_x $::plan(band_mid)]
} else {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ne [lindex $::partition_buffers end]} {
      lappend loads $pin
    }
  }
  set location [list $::trunk_x [expr {$::plan(core_y0) + 20.0}]]
}
set first [llength $::delay_cells]
set remaining $late
while {abs($remaining) > 0.05 && [llength $::delay_cells] - $first < 12} {
  set before $remaining
  insert_delay $loads $location 1
  set loads [get_pins [lindex $::delay_cells end]/A]
  set remaining [dict get [clock_balance] slow]
  if {abs($remaining) > abs($before)} {
    remove_buffers [get_cells [lindex $::delay_cells end]]
    set ::delay_cells [lrange $::delay_cells 0 end-1]
    set remaining $before
    break
  }
}
utl::info FLW 957 [format "cts: %d delay cells for the %s, slow corner partition registers late by %.3f ns before, %.3f ns after" \
  [expr {[llength $::delay_cells] - $first}] [expr {$late < 0 ? "partitions" : "top"}] $late $remaining]
set balance [clock_balance]

# registers on branch clock nets
# The tree builder leaves a few registers on nets that also drive the next level's clock
# buffers. On the routed top of 5c377bb one of them stood about 700 um from its net's
# driver, and its clock pin read 192 ps of slew at the typical corner against the limit
# of 150 ps. Each such register gets a buffer of its own beside it.
set registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set branches 0
  set sinks [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      incr branches
    } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      dict set sinks [string map {\\ {}} [$inst getName]] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {!$branches || ![dict size $sinks]} continue
  # Names compare without escapes: the database writes u_regs/blk_time\[3\], timing
  # u_regs/blk_time[3].
  set found 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[get_property $pin direction] ne "input" || ![dict exists $sinks $cell]} continue
    lappend registers [list $pin [dict get $sinks $cell]]
    incr found
  }
  if {$found != [dict size $sinks]} {
    utl::error FLW 980 "cts: $found of [dict size $sinks] registers on [$net getName] found by timing name"
  }
}
foreach register $registers {
  lassign $register pin location
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
    -buffer_name clkbuf_register_ -net_name clknet_register_
}
utl::info FLW 981 "cts: [llength $registers] registers on branch clock nets get a buffer of their own"

# tree and new cells placed, supplies joined
detailed_placement
global_connect

# slew, load and fanout, then setup and hold at both corners
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set balance [clock_balance]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
