set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
}
set dir build/lef_antenna/probe
if {[info exists ::env(PROBE_DIR)] && $::env(PROBE_DIR) ne ""} {
  set dir $::env(PROBE_DIR)
}
file mkdir $dir

# variants: name, macro pin, statements, verdict of a check that honours them
# Every net is 200 um of Metal2 from the macro pin to the A input of an sg13g2_buf_1
# (0.1807 um2), a Metal2 ratio of about 220 against the limit of 200.
set variants {
  out_none     Z {}                                                      fail
  out_diff     Z {{ANTENNADIFFAREA 1.0 ;}}                               pass
  out_diff_m2  Z {{ANTENNADIFFAREA 1.0 LAYER Metal2 ;}}                  pass
  out_diff_m3  Z {{ANTENNADIFFAREA 1.0 LAYER Metal3 ;}}                  fail
  out_diff_two Z {{ANTENNADIFFAREA 0.05 LAYER Metal2 ;}
                  {ANTENNADIFFAREA 1.0 LAYER Metal5 ;}}                  fail
  out_metal    Z {{ANTENNAPARTIALMETALAREA 5000 LAYER Metal2 ;}
                  {ANTENNADIFFAREA 1.0 LAYER Metal2 ;}}                  fail
  in_none      A {}                                                      fail
  in_gate      A {{ANTENNAGATEAREA 0.5 ;}}                               pass
  in_gate_m3   A {{ANTENNAGATEAREA 0.5 LAYER Metal3 ;}}                  fail
  in_gate_two  A {{ANTENNAGATEAREA 0.01 LAYER Metal2 ;}
                  {ANTENNAGATEAREA 0.5 LAYER Metal5 ;}}                  fail
  in_metal     A {{ANTENNAPARTIALMETALAREA 200 LAYER Metal2 ;}
                  {ANTENNAGATEAREA 0.5 LAYER Metal2 ;}}                  fail
  in_car       A {{ANTENNAGATEAREA 0.5 LAYER Metal2 ;}
                  {ANTENNAMAXAREACAR 1000 LAYER Metal2 ;}}               fail
}

# macros, one a variant, statements after the port
set stream [open $dir/probe.lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach {name pin statements verdict} $variants {
  puts $stream "MACRO probe_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 10 BY 10 ;"
  foreach {port direction x} {A INPUT 2.0 Z OUTPUT 6.0} {
    puts $stream "  PIN $port\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal2 ;"
    puts $stream [format "        RECT %.2f 9.0 %.2f 10.0 ;\n    END" $x [expr {$x + 0.2}]]
    if {$port eq $pin} {
      foreach statement $statements {
        puts $stream "    $statement"
      }
    }
    puts $stream "  END $port"
  }
  puts $stream "END probe_$name\n"
}
puts $stream "END LIBRARY"
close $stream

# one macro, one buffer and one net a variant, 20 um apart
set length 200.0
set stream [open $dir/probe.def w]
puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;"
set count [expr {[llength $variants] / 4}]
puts $stream [format "DIEAREA ( 0 0 ) ( %d %d ) ;" [expr {$count * 20000 + 10000}] [expr {int(($length + 30) * 1000)}]]
puts $stream "COMPONENTS [expr {2 * $count}] ;"
set index 0
set nets {}
foreach {name pin statements verdict} $variants {
  set origin [expr {10000 + 20000 * $index}]
  set wire_x [expr {$origin + ($pin eq "A" ? 2100 : 6100)}]
  set via_y [expr {9500 + int($length * 1000)}]
  puts $stream "- m_$name probe_$name + FIXED ( $origin 0 ) N ;"
  puts $stream "- b_$name sg13g2_buf_1 + FIXED ( [expr {$wire_x - 480}] [expr {$via_y - 2095}] ) N ;"
  lappend nets "- n_$name ( m_$name $pin ) ( b_$name A )\n  + ROUTED Metal2 ( $wire_x 9500 ) ( * $via_y ) NEW Metal1 ( $wire_x $via_y ) Via1_YY ;"
  incr index
}
puts $stream "END COMPONENTS\nNETS $count ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $stream

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $dir/probe.lef
read_def $dir/probe.def

check_antennas -verbose -report_file $dir/probe.rpt

# the buffer's Metal2 ratio and the verdict of each net
set stream [open $dir/probe.rpt]
set report [read $stream]
close $stream
set net ""
set pin ""
set layer ""
foreach line [split $report \n] {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set violated($net) 0
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*Layer: (\S+)} $line -> layer]} {
  } elseif {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value]} {
    set ratio $value
  } elseif {[regexp {Required ratio:\s+(\S+) \(Cumulative area\)} $line -> value]} {
    if {$layer eq "Metal2" && [string match b_* $pin]} {
      set found($net) [list $ratio $value]
    }
  }
  if {$net ne "" && [string match *VIOLATED* $line]} {
    set violated($net) 1
  }
}

set failures 0
puts [format "%-13s %-4s %-78s %8s %9s %-8s %-8s" variant pin statements ratio required honoured check]
foreach {name pin statements verdict} $variants {
  if {![info exists found(n_$name)]} {
    puts "probe: no Metal2 ratio of b_$name/A in $dir/probe.rpt"
    incr failures
    continue
  }
  set check [expr {$violated(n_$name) ? "fail" : "pass"}]
  set text [join [lmap statement $statements {string trimright $statement " ;"}] "; "]
  puts [format "%-13s %-4s %-78s %8.2f %9.2f %-8s %-8s" $name $pin [expr {$text eq "" ? "none" : $text}] \
    {*}$found(n_$name) $verdict $check]
  if {$name in {out_none in_none} && $check ne "fail"} {
    puts "probe: check_antennas passes n_$name, which has no diffusion and one gate"
    incr failures
  }
}
if {$failures} {
  utl::error FLW 945 "probe: $failures variants have no result"
}
