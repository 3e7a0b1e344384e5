set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set failures 0
proc fail {message} {
  puts "HANDOFF FAIL: $::level: $message"
  incr ::failures
}
proc finish {} {
  if {$::failures} {
    puts "handoff-check $::level spef $::corner: $::failures faults"
  }
  puts "handoff-check $::level spef $::corner done"
  exit 0
}

set partition_spef [expr {[info exists ::env(HANDOFF_PATH_SPEF)] ? $::env(HANDOFF_PATH_SPEF) : ""}]
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLISTS) $::env(HANDOFF_SPEF) $partition_spef] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {$failures} finish

# the design a SPEF names in its header
proc spef_design {file} {
  set stream [open $file]
  set head [read $stream 2000]
  close $stream
  if {![regexp {\*DESIGN\s+"([^"]+)"} $head -> design]} {
    return ""
  }
  return $design
}

define_corners $corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# parasitics, the partition's at each of its instances
# Without -corner: with it, every read_spef would replace the files read before.
if {[spef_design $::env(HANDOFF_SPEF)] ne $level} {
  fail "$::env(HANDOFF_SPEF) names the design '[spef_design $::env(HANDOFF_SPEF)]', not $level"
}
read_spef $::env(HANDOFF_SPEF)
set partitions {}
if {$partition_spef ne ""} {
  set cell $::env(HANDOFF_PATH_CELL)
  if {[spef_design $partition_spef] ne $cell} {
    fail "$partition_spef names the design '[spef_design $partition_spef]', not $cell"
  }
  set partitions [lsort [lmap instance [get_cells -filter "ref_name == $cell" *] {get_full_name $instance}]]
  foreach partition $partitions {
    if {![get_property [get_cells $partition] is_hierarchical]} {
      fail "$partition is a library cell, not the netlist of $cell"
      continue
    }
    read_spef -path $partition $partition_spef
  }
  puts "handoff-check $level spef $corner: $partition_spef read at [join $partitions {, }]"
  if {![llength $partitions]} {
    fail "no instance of $cell to read $partition_spef at"
  }
}

# drivers with a load and no parasitics
# A driver without a net or a load has no wire to extract and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation cannot be read"
  finish
}
set lines [split $annotation \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set last [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
set loaded {}
foreach line [lrange $lines $first+1 $last-1] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend loaded $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[$pins next] ne $pin} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
foreach line [lrange $lines $last+1 end] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers lack parasitics in $corner, first [lrange $loaded 0 4]"
}
puts "handoff-check $level spef $corner: [llength $loaded] loaded drivers without parasitics"

# wire capacitance of a fixed sample of nets, for the corner's scale
if {[info exists ::env(HANDOFF_SAMPLE)]} {
  set names [lsort [lmap net [get_nets *] {get_full_name $net}]]
  set step [expr {max(1, [llength $names] / 400)}]
  set total 0.0
  set sampled 0
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    sta::redirect_string_begin
    report_net -digits 6 [lindex $names $index]
    set text [sta::redirect_string_end]
    if {[regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> wire]} {
      set total [expr {$total + $wire}]
      incr sampled
    }
  }
  puts [format "handoff-check %s spef %s: wire capacitance %.6f pF over %d nets" $level $corner $total $sampled]
  set stream [open $::env(HANDOFF_SAMPLE) w]
  puts $stream [format "%s %s %.6f %d" $level $corner $total $sampled]
  close $stream
}

# slack at every port, and the constraints as a parent of the view applies them
if {[info exists ::env(HANDOFF_SDC)]} {
  source [file dirname [info script]]/ports_flat.tcl
}
finish
