set corner $::env(HANDOFF_CORNER)
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLISTS) $::env(HANDOFF_SPEF) \
    $::env(HANDOFF_PATH_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    puts "PORT TIMES FAIL: $file is missing"
    exit 1
  }
}

# flat design, the partition's parasitics at each of its instances
define_corners $corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design jmem
read_spef $::env(HANDOFF_SPEF)
foreach partition [get_cells -filter "ref_name == jmem_bank" *] {
  read_spef -path [get_full_name $partition] $::env(HANDOFF_PATH_SPEF)
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# one port's worst path of a kind: slack and time at the port
# Times count from the clock edge at the clk port. An input's time at the port is its
# input delay, an output's the data arrival.
proc port_path {port side delay} {
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set time [get_property [lindex $points [expr {$side eq "-from" ? 0 : "end"}]] arrival]
  return [list [get_property $path slack] $time]
}

# port groups
set groups [list \
  west_inputs $west_inputs east_ready [get_ports nbr_ready] axi_inputs $axi_inputs \
  east_outputs $east_outputs west_outputs $west_outputs axi_outputs $axi_outputs]
set stream [open $::env(HANDOFF_TIMES) w]
set missing 0
foreach {group ports} $groups {
  set side [expr {[string match *_outputs $group] ? "-to" : "-from"}]
  set late {}
  set early {}
  set timed 0
  foreach port $ports {
    set max [port_path $port $side max]
    set min [port_path $port $side min]
    # unused inputs and constant outputs (address bits 1:0, the upper entry bits, OKAY
    # response bits) have no path
    if {![llength $max] || ![llength $min]} {
      continue
    }
    incr timed
    lassign $max setup late_time
    lassign $min hold early_time
    if {$side eq "-from"} {
      lappend late [expr {$late_time + $setup}]
      lappend early [expr {$early_time - $hold}]
    } else {
      lappend late $late_time
      lappend early $early_time
    }
  }

  # port registers, the first or last registers on every path of the group
  # A clock gate that takes a port's enable is timed, but its clock pin sits ahead of
  # the tree's leaves and is left out. A constant output's fanin holds its tie cell and
  # the design itself.
  if {$side eq "-from"} {
    set cells [get_fanout -from $ports -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $ports -flat -startpoints_only -only_cells]
  }
  set late_clocks {}
  set early_clocks {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {$master eq "jmem" || [string match *lgcp* $master] || [string match *tie* $master]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend late_clocks [get_property $pin arrival_max_rise]
      lappend early_clocks [get_property $pin arrival_min_rise]
    }
  }
  if {!$timed || ![llength $late_clocks]} {
    puts "PORT TIMES FAIL: no timed path or port register for $group"
    incr missing
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$late_clocks] / [llength $late_clocks]}]
  set bound [expr {$side eq "-from" ? [tcl::mathfunc::min {*}$late] : [tcl::mathfunc::max {*}$late]}]
  set early_bound [expr {$side eq "-from" ? [tcl::mathfunc::max {*}$early] : [tcl::mathfunc::min {*}$early]}]
  puts $stream [format "%s %s %d %d %d %.4f %.4f %.4f %.4f %.4f %.4f" $corner $group \
    [llength $ports] $timed [llength $late_clocks] $bound $early_bound \
    [tcl::mathfunc::min {*}$early_clocks] [tcl::mathfunc::min {*}$late_clocks] $mean [tcl::mathfunc::max {*}$late_clocks]]
}
close $stream
if {$missing} {
  exit 1
}
puts "port times $corner written to $::env(HANDOFF_TIMES)"
