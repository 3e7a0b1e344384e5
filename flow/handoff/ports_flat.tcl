set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# worst slack at each port
source [file dirname [info script]]/port_slack.tcl
set timed [write_port_slacks $::env(HANDOFF_PORTS) "ports $level $mode $corner flat"]
puts "handoff-check $level ports $mode $corner: $timed ports timed"

# constraints for a parent of the view
# The view has no internal pins, so every budget that refers to a register's clock pin
# is moved by that pin's arrival here: the late one for max delays, the early one for
# min delays, as OpenSTA takes them in this session. A clock generated inside the block
# becomes its source clock, and its ports multicycle paths of that clock.
set flat_sdc $::env(HANDOFF_PARENT_SDC).flat
write_sdc -digits 6 $flat_sdc
set stream [open $flat_sdc]
set lines [split [read $stream] \n]
close $stream

set generated_pattern {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]*)\}\] -edges \{1 2 (\d+)\} \[get_pins }
set kept_pattern {^(create_clock|set_case_analysis|set_driving_cell|set_load) .*\[get_ports \{[^\}]*\}\]$}
set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:min|max|rise|fall|add_delay))*)(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]*)\}\]$}
set parent {}
set generated {}
set multicycle {}
foreach line $lines {
  if {$line eq "" || [string match #* $line] || [string match "current_design *" $line]} continue
  if {[regexp $generated_pattern $line -> clock source last]
      && $last % 2 == 1} {
    set master ""
    foreach other [all_clocks] {
      if {[get_full_name [get_property $other sources]] eq $source} {
        set master [get_name $other]
      }
    }
    if {$master eq ""} {
      fail "$mode $corner: no clock at $source, the source of $clock"
      continue
    }
    dict set generated $clock [list $master [expr {($last - 1) / 2}]]
    puts "handoff-check $level ports $mode $corner: $clock taken as $master, [lindex [dict get $generated $clock] 1] cycles"
    continue
  }
  if {[regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock]
      || [regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> clock]} {
    if {![dict exists $generated $clock]} {
      lappend parent $line
    }
    continue
  }
  if {[regexp $kept_pattern $line]
      || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    lappend parent $line
    continue
  }
  if {[regexp $delay_pattern $line -> side value clock options reference ports]} {
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    set options [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    if {[dict exists $generated $clock]} {
      lassign [dict get $generated $clock] clock cycles
      dict set multicycle [expr {$side eq "input" ? "-from" : "-to"}] $ports $cycles
    }
    foreach delay $sides {
      set moved $value
      if {$reference ne ""} {
        set arrival [get_property [get_pins $reference] [expr {$delay eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        set moved [expr {$side eq "input" ? $value + $arrival : $value - $arrival}]
      }
      lappend parent [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] %s \[get_ports {%s}\]" \
        $side $moved $clock [concat $delay $options] $ports]
    }
    continue
  }
  fail "$mode $corner: the view's parent cannot take '$line'"
}
dict for {direction ports} $multicycle {
  dict for {port cycles} $ports {
    lappend parent "set_multicycle_path -setup $cycles $direction \[get_ports {$port}\]"
    lappend parent "set_multicycle_path -hold [expr {$cycles - 1}] $direction \[get_ports {$port}\]"
  }
}
set stream [open $::env(HANDOFF_PARENT_SDC) w]
puts $stream [join $parent \n]
close $stream
foreach name [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($name)
  lassign [split $name ,] clock
  puts [format "handoff-check %s ports %s %s: reference %s %s early %.4f late %.4f" $level $mode $corner $clock \
    [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts "handoff-check $level ports $mode $corner: [llength $parent] constraints for the view's parent"
