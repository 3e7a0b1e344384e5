# Sourced by views.tcl once write_timing_model has written $lib. The model holds nominal
# delays: it sets the SDC's derating factors aside, counts the driving cell of every port
# into its arcs, and gives each output the late clock-to-output only. The arcs are
# rewritten here from the session's own timing, so that a parent that applies its own
# OCV derate and drives the pins itself sees no path faster than flat timing.
#   clock-to-output: nominal, without the clock port's driver, late in $lib and early in
#     the min view
#   setup and hold checks: with the SDC's derates, from the pin, since no parent derates
#     a check
proc views_seconds {value} {
  return [expr {$value * 1e9}]
}

proc views_clock_input_arrivals {side} {
  set arrivals {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_${side}_rise]
  }
  if {![llength $arrivals]} {
    utl::error FLW 1000 "views: the clock port reaches no pin"
  }
  return $arrivals
}

set clocks [all_clocks]
if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
  utl::error FLW 1001 "views: one clock clk is expected, not [get_full_name $clocks]"
}
set_clock_uncertainty 0 $clocks
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# pins that the model times
set model_text [read [set stream [open $lib]]]
close $stream
set checked_inputs {}
set clocked_outputs {}
set pin ""
foreach line [split $model_text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {timing_type : (setup_rising|hold_rising);} $line]} {
    dict set checked_inputs $pin 1
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    dict set clocked_outputs $pin 1
  } elseif {[regexp {timing_type : (\w+);} $line -> type]
            && $type ni {max_clock_tree_path min_clock_tree_path}} {
    utl::error FLW 1002 "views: $pin has a $type arc, which the views do not rewrite"
  }
}

# checks with the SDC's derates
# The clock port's driver and wire delay come out of the clock, because the parent times
# its own driver into the pin's capacitance. The earliest clock input serves the setup
# check and the latest the hold check, which keeps both on the safe side.
# A parent drives the view's clock pin as one capacitance, and that driver delay can lie
# outside the spread of the tree's first buffers (0.209 ns against 0.184 to 0.244 ns on
# the partition at the slow corner). It is timed in OpenSTA on the model as written, at a
# probe flop beside it, since OpenSTA gives no arrival at the model's own clock pin, and
# each bound below also covers it.
set cell_libs [lsearch -all -inline [set ::env([string toupper $corner]_LIB_FILES)] *stdcell*]
set wrapper_dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] views_[pid]_$corner]
file mkdir $wrapper_dir
set stream [open $wrapper_dir/wrapper.v w]
puts $stream "module views_wrapper (clk, d, q);\n  input clk;\n  input d;\n  output q;"
puts $stream "  $::env(DESIGN_NAME) block (.clk(clk));"
puts $stream "  sg13g2_dfrbpq_1 probe (.CLK(clk), .D(d), .RESET_B(d), .Q(q));\nendmodule"
close $stream
set stream [open $wrapper_dir/driver.tcl w]
foreach cell_lib $cell_libs {
  puts $stream "read_liberty $cell_lib"
}
puts $stream "read_liberty $lib"
puts $stream "read_verilog $wrapper_dir/wrapper.v"
puts $stream "link_design views_wrapper"
puts $stream "create_clock -name clk -period 10 \[get_ports clk\]"
puts $stream "set_propagated_clock \[all_clocks\]"
puts $stream [string map {{[all_inputs -no_clocks]} {[get_ports clk]}} $input_driver]
foreach line $sdc_lines {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    puts $stream $line
  }
}
puts $stream "set_input_delay 0 -clock clk \[get_ports d\]"
puts $stream "report_checks -to \[get_pins probe/D\] -path_delay min_max"
puts $stream "set pin \[get_pins probe/CLK\]"
puts $stream "puts \"driver derated \[get_property \$pin arrival_min_rise\] \[get_property \$pin arrival_max_rise\]\""
puts $stream "set_timing_derate -early 1.0\nset_timing_derate -late 1.0"
puts $stream "foreach type {-cell_delay -net_delay} { set_timing_derate \$type -early 1.0; set_timing_derate \$type -late 1.0 }"
puts $stream "puts \"driver nominal \[get_property \$pin arrival_max_rise\]\""
close $stream
if {[catch {exec sta -no_splash -no_init -exit $wrapper_dir/driver.tcl} output]
    || ![regexp {driver derated ([0-9.eE+-]+) ([0-9.eE+-]+)} $output -> driver_early driver_late]
    || ![regexp {driver nominal ([0-9.eE+-]+)} $output -> driver_nominal]} {
  utl::error FLW 1017 "views: no driver delay at the model's clock pin: $output"
}
file delete -force $wrapper_dir
utl::info FLW 1018 [format "views: %s parent's driver into the clock pin %.4f ns nominal, %.4f early, %.4f late" \
  $corner $driver_nominal $driver_early $driver_late]

set clock_early [tcl::mathfunc::max {*}[views_clock_input_arrivals min] $driver_early]
set clock_late [tcl::mathfunc::min {*}[views_clock_input_arrivals max] $driver_late]
proc views_worst_check {port edge type} {
  set side [expr {$type eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {![$path is_check] && ![$path is_gated_clock]} continue
    set data [views_seconds [$path data_arrival_time]]
    if {$type eq "hold"} {
      set data [expr {$data - [get_property [lindex [get_property $path points] 1] arrival]}]
    }
    set clock [views_seconds [$path target_clk_delay]]
    set library [views_seconds [$path margin]]
    if {$type eq "setup"} {
      set value [expr {$data - ($clock - $::clock_early) + $library}]
    } else {
      set value [expr {($clock - $::clock_late) - $data + $library}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Setup is a table over the transition at the pin, from an ideal ramp without a driver,
# since a slow net into the block (a delay cell behind the pin, 1.1 ns slower at the top
# than on the block's own driver) would otherwise read optimistic.
set check_slews {0.02 0.1 0.3 0.6 1.0 1.5}
set checks {}
foreach slew $check_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  foreach name [dict keys $checked_inputs] {
    foreach edge {rise fall} {
      set worst [views_worst_check [get_ports $name] $edge setup]
      if {$worst ne ""} {
        set table [expr {[dict exists $checks $name setup $edge] ? [dict get $checks $name setup $edge] : {}}]
        dict set checks $name setup $edge [linsert $table end $worst]
      }
    }
  }
}

# Hold is one value, on the inputs' driving cell, with the driver and wire delay to the
# first gate out of the data: a slower transition at the pin only delays the data.
if {$input_driver eq ""} {
  utl::error FLW 1007 "views: the SDC sets no driving cell on all inputs"
}
eval $input_driver
foreach name [dict keys $checked_inputs] {
  foreach edge {rise fall} {
    set worst [views_worst_check [get_ports $name] $edge hold]
    if {$worst ne ""} {
      dict set checks $name hold $edge $worst
    }
  }
}

# clock-to-output at nominal delays
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach type {-cell_delay -net_delay -cell_check} {
  set_timing_derate $type -early 1.0
  set_timing_derate $type -late 1.0
}
set clock_nominal_late [tcl::mathfunc::min {*}[views_clock_input_arrivals max] $driver_nominal]
set clock_nominal_early [tcl::mathfunc::max {*}[views_clock_input_arrivals min] $driver_nominal]
set early_arrival {}
foreach name [dict keys $clocked_outputs] {
  set port [get_ports $name]
  foreach edge {rise fall} {
    set early [lindex [find_timing_paths -${edge}_to $port -path_delay min] 0]
    if {$early ne ""} {
      dict set early_arrival $name $edge [views_seconds [$early data_arrival_time]]
    }
  }
}
utl::info FLW 1003 [format "views: %s clock port driver and wire %.4f to %.4f ns nominal, %.4f early, %.4f late" \
  $corner $clock_nominal_late $clock_nominal_early $clock_early $clock_late]

# both views from the model's text
# The min view's clock-to-output is the early arrival at the pin's own capacitance, and
# rises along the late table only beyond the largest port load of the SDCs (20 fF),
# because flat timing on an extracted net does not slow the driver for the port's load.
set port_load 0.020
proc views_interpolate {axis table at} {
  set index 1
  while {$index < [llength $axis] - 1 && [lindex $axis $index] < $at} {
    incr index
  }
  set x0 [lindex $axis $index-1]
  set x1 [lindex $axis $index]
  set y0 [lindex $table $index-1]
  set y1 [lindex $table $index]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc views_rewrite {text checks early_arrival clock_nominal early slews} {
  set out {}
  set pin ""
  set type ""
  set edge ""
  set axis {}
  set capacitance 0.0
  set template_written 0
  foreach line [split $text \n] {
    if {!$template_written && [regexp {^\s*cell\s*\(} $line]} {
      lappend out "  lu_table_template(views_setup) \{"
      lappend out "    variable_1 : constrained_pin_transition;"
      lappend out "    index_1(\"[join $slews {, }]\");"
      lappend out "  \}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> capacitance]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(cell|rise|fall)_(rise|fall|constraint|transition)\(([^)]*)\)(.*)$} $line -> indent first second template rest]} {
      set edge [expr {$second in {rise fall} ? $second : ($second eq "constraint" ? $first : "")}]
      if {$type eq "setup_rising" && $second eq "constraint"} {
        set line "$indent${first}_constraint(views_setup)$rest"
      }
    } elseif {[regexp {^(\s*)index_1\("([^"]*)"\)} $line -> index_indent numbers]} {
      set axis [split [string map {" " ""} $numbers] ,]
      if {$early && $type eq "rising_edge" && $edge ne ""} {
        continue
      }
    } elseif {[regexp {^(\s*)values\("([^"]*)("\);.*)$} $line -> indent numbers tail] && $edge ne ""} {
      set values [split [string map {" " ""} $numbers] ,]
      switch $type {
        rising_edge {
          if {![dict exists $early_arrival $pin $edge]} {
            utl::error FLW 1004 "views: no clock-to-output path of $pin ($edge)"
          }
          if {$early} {
            # the load axis gets the point where the table starts to rise, and the
            # late table's points moved up by the port load beyond it
            set base [expr {[dict get $early_arrival $pin $edge] - $clock_nominal - [views_interpolate $axis $values $capacitance]}]
            set knee [expr {$capacitance + $::port_load}]
            set loads [list [expr {min([lindex $axis 0], $knee)}] $knee]
            foreach load $axis {
              if {$load > $capacitance} {
                lappend loads [expr {$load + $::port_load}]
              }
            }
            set loads [lsort -real -unique $loads]
            lappend out "${indent}index_1(\"[join [lmap load $loads {format %.5f $load}] {, }]\");"
            set values [lmap load $loads {format %.5f [expr {[views_interpolate $axis $values \
              [expr {max($load - $::port_load, $capacitance)}]] + $base}]}]
          } else {
            set values [lmap entry $values {format %.5f [expr {$entry - $clock_nominal}]}]
          }
        }
        max_clock_tree_path - min_clock_tree_path {
          set values [lmap entry $values {format %.5f [expr {$entry - $clock_nominal}]}]
        }
        setup_rising - hold_rising {
          set check [string range $type 0 end-7]
          if {![dict exists $checks $pin $check $edge]} {
            utl::error FLW 1005 "views: no $check path from $pin ($edge)"
          }
          set values [lmap entry [dict get $checks $pin $check $edge] {format %.5f $entry}]
          if {$check eq "setup"} {
            if {[llength $values] != [llength $slews]} {
              utl::error FLW 1012 "views: $pin ($edge) has setup paths at only some transitions"
            }
            lappend out "${indent}index_1(\"[join $slews {, }]\");"
          }
        }
      }
      set line "${indent}values(\"[join $values {,}]$tail"
    }
    lappend out $line
  }
  return [join $out \n]
}

set stream [open $lib w]
puts -nonewline $stream [views_rewrite $model_text $checks $early_arrival $clock_nominal_late 0 $check_slews]
close $stream
set min_lib [file rootname $lib]_min.lib
set min_text [views_rewrite $model_text $checks $early_arrival $clock_nominal_early 1 $check_slews]
regsub {library\s*\(\s*([^)\s]+)\s*\)} $min_text {library (\1_min)} min_text
set stream [open $min_lib w]
puts -nonewline $stream $min_text
close $stream
utl::info FLW 1006 "views: $corner max and min views, [dict size $checks] inputs and [dict size $early_arrival] outputs rewritten"
