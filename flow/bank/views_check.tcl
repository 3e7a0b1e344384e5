# port bits of the RTL header
proc rtl_ports {file module} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "module\\s+$module\\s*\\((.*?)\\);" $text -> header]} {
    error "views: no port list of $module in $file"
  }
  set bits {}
  foreach {-> direction msb lsb name} [regexp -all -inline \
      {(input|output)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $header] {
    if {$msb eq ""} {
      dict set bits $name $direction
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  return $bits
}

set failures 0
proc fail {message} {
  puts "VIEWS FAIL: $message"
  incr ::failures
}

set design $::env(VIEWS_DESIGN)
set ports [rtl_ports $::env(VIEWS_RTL) $design]
set buses {}
foreach name [dict keys $ports] {
  if {[regexp {^(\w+)\[} $name -> bus]} {
    dict set buses $bus 1
  }
}

# timing views
foreach lib $::env(VIEWS_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib does not read: $message"
    continue
  }
  set library [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$lib has no cell $design"
    continue
  }
  set found {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    set name [get_property $pin name]
    if {[dict exists $buses $name]} continue
    dict set found $name [get_property $pin direction]
  }
  foreach name [dict keys $ports] {
    if {![dict exists $found $name]} {
      fail "$lib lacks port $name"
    } elseif {[dict get $found $name] ne [dict get $ports $name]} {
      fail "$lib gives $name as [dict get $found $name], the RTL as [dict get $ports $name]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $ports $name]} {
      fail "$lib has port $name, which the RTL lacks"
    }
  }
  puts [format "views: %s reads, %d ports" $lib [dict size $found]]
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts "views: timing views pass"
