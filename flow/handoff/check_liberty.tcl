set level $::env(HANDOFF_LEVEL)
set failures 0
proc fail {message} {
  puts "HANDOFF FAIL: $::level: $message"
  incr ::failures
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# ports of the database (check_layout.tcl)
set signals {}
set supplies {}
foreach line [split [read_text $::env(HANDOFF_PINS)] \n] {
  if {[lindex $line 0] ne "port"} continue
  lassign $line -> name direction type
  if {$type in {POWER GROUND}} {
    dict set supplies $name [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  } else {
    dict set signals $name $direction
  }
}
set buses {}
foreach name [dict keys $signals] {
  if {[regexp {^(\w+)\[} $name -> bus]} {
    dict set buses $bus 1
  }
}
if {![dict size $signals]} {
  fail "no ports in $::env(HANDOFF_PINS)"
}

set launch {}
foreach corner $::env(HANDOFF_CORNERS) lib $::env(HANDOFF_LIBS) cells $::env(HANDOFF_CELL_LIBS) {
  if {![file readable $lib]} {
    fail "$lib is missing"
    continue
  }
  if {[catch {read_liberty $lib} message]} {
    fail "$lib does not read: $message"
    continue
  }
  set library ${level}_$corner
  if {[get_libs -quiet $library] eq ""} {
    fail "$lib holds no library $library"
    continue
  }
  if {[get_lib_cells -quiet $library/$level] eq ""} {
    fail "$lib has no cell $level"
    continue
  }

  # signal pins
  set found {}
  foreach pin [get_lib_pins -quiet $library/$level/*] {
    set name [get_property $pin name]
    if {[dict exists $buses $name]} continue
    dict set found $name [get_property $pin direction]
  }
  foreach name [dict keys $signals] {
    if {![dict exists $found $name]} {
      fail "$lib lacks pin $name"
    } elseif {[dict get $found $name] ne [dict get $signals $name]} {
      fail "$lib gives $name as [dict get $found $name], the database as [dict get $signals $name]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $signals $name]} {
      fail "$lib has pin $name, which the database lacks"
    }
  }

  # supply pins and operating point, against the standard cells of the corner
  set text [read_text $lib]
  dict for {name pg_type} $supplies {
    set start [string first "pg_pin(\"$name\")" $text]
    if {$start < 0 || [string first "pg_type : $pg_type;" [string range $text $start $start+120]] < 0} {
      fail "$lib has no $pg_type pg_pin $name"
    }
  }
  set reference [read_text $cells]
  foreach attribute {nom_voltage nom_temperature} {
    regexp "$attribute\\s*:\\s*(\[-0-9.\]+)" $text -> value
    regexp "$attribute\\s*:\\s*(\[-0-9.\]+)" $reference -> expected
    if {![info exists value] || ![info exists expected] || $value != $expected} {
      fail "$lib has $attribute [expr {[info exists value] ? $value : {none}}],\
        the $corner standard cells [expr {[info exists expected] ? $expected : {none}}]"
    }
    unset -nocomplain value expected
  }

  # mean clock to output at the smallest load
  set delays {}
  foreach {-> block} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{[^\}]*?values\("([0-9.]+)} $text] {
    lappend delays $block
  }
  if {[llength $delays]} {
    dict set launch $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
  puts [format "handoff-check %s liberty: %s reads, %d pins, %s at %s V and %s C, %d clock-to-output arcs" \
    $level $lib [dict size $found] $library $voltage $temperature [llength $delays]]
}

# A view timed with the slow corner loaded keeps the slow clock to output at every corner.
set order [lmap corner {slow typ fast} {expr {[dict exists $launch $corner] ? [dict get $launch $corner] : [continue]}}]
if {[llength $order] == 3} {
  lassign $order slow typ fast
  puts [format "handoff-check %s liberty: mean clock to output slow %.3f typ %.3f fast %.3f ns" $level $slow $typ $fast]
  if {!($slow > $typ && $typ > $fast)} {
    fail [format "the clock to output does not fall from slow to fast (%.3f, %.3f, %.3f ns)" $slow $typ $fast]
  }
}

if {$failures} {
  puts "handoff-check $level liberty: $failures faults"
}
puts "handoff-check $level liberty done"
