# A port's pin slack can be finite with no path behind it (a port whose fanout ends at
# an unchecked pin), so each slack is taken from the worst path of the port instead.
proc write_port_slacks {file header} {
  set outputs [all_outputs]
  foreach delay {max min} {
    set paths [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![info exists worst($name,$delay)] || $slack < $worst($name,$delay)} {
        set worst($name,$delay) $slack
      }
    }
    foreach port [all_inputs -no_clocks] {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set worst([get_full_name $port],$delay) [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      }
    }
  }

  set stream [open $file w]
  puts $stream $header
  set timed 0
  foreach port [concat [all_inputs -no_clocks] $outputs] {
    set name [get_full_name $port]
    set slacks {}
    foreach delay {max min} {
      set known [expr {[info exists worst($name,$delay)] && abs($worst($name,$delay)) < 1e6}]
      lappend slacks [expr {$known ? [format %.4f $worst($name,$delay)] : "-"}]
    }
    if {$slacks ne {- -}} {
      incr timed
    }
    puts $stream "port $name [get_property $port direction] [join $slacks { }]"
  }
  close $stream
  return $timed
}
