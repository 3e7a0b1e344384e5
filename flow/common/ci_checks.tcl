source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc failed {message} {
  global failures
  incr failures
  puts "CHECK FAIL: $message"
}

# constraints; a pattern that matches nothing warns here, and the make rule fails on it
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops
set setup_report [with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
}]
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  failed "check_setup reports the findings above"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  failed "check_placement: $message"
}

# macros: fixed, inside the core, on the grid, and overlapped by nothing
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  failed "no macro found"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failed "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failed "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    failed "macro $name is off the manufacturing grid"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach macro $macros {
    if {$macro eq $inst} {
      continue
    }
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      failed "[$inst getName] overlaps macro [$macro getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net's grid connected
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        failed "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  failed "[expr {$open_pins - 10}] more supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      failed "check_power_grid [$net getName]: $message"
    }
  }
}

puts "ci checks: $failures failures on $::env(CHECK_DB) with $::env(CHECK_SDC)"
if {$failures} {
  exit 1
}
