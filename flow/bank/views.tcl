source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(BANK_VIEWS)] && [info exists ::env(TOP_FLOW)]} {
  source $::env(TOP_FLOW)/bank_min_views.tcl
}
read_db $::env(VIEWS_DB)

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 930 "views: one corner a session, not $corner"
}

# constraints without port budgets
# The model sets the port delays aside anyway, and views_bounds.tcl sets its own, which
# OpenSTA cannot do over a budget with a reference pin. The clock port keeps the inputs'
# driving cell, so that its transition is the one a parent gives, and its delay is taken
# out of the arcs afterwards. The other inputs get it only for the hold checks.
set sdc_lines {}
set input_driver ""
set stream [open $::env(VIEWS_SDC)]
foreach line [split [read $stream] \n] {
  if {[string index $line end] eq "\\"} {
    utl::error FLW 1009 "views: a continued line in $::env(VIEWS_SDC)"
  }
  if {[regexp {^\s*set_(input|output)_delay\s} $line]} continue
  if {[regexp {^\s*set_driving_cell\s.*\[all_inputs( -no_clocks)?\]\s*$} $line]} {
    regsub {\[all_inputs( -no_clocks)?\]} $line {[all_inputs -no_clocks]} input_driver
    regsub {\[all_inputs( -no_clocks)?\]} $line {[get_ports clk]} line
  }
  lappend sdc_lines $line
}
close $stream
set views_sdc [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] views_[pid]_$corner.sdc]
set stream [open $views_sdc w]
puts $stream [join $sdc_lines \n]
close $stream

# parasitics and constraints
# Before the tree the clock is ideal and its net is estimated without wires, as in the
# flow. After it the SDC is read once the wires are estimated or extracted.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty VIEWS_SPEF]} {
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
} elseif {[env_var_equals VIEWS_CLOCK_TREE 1]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $views_sdc
  estimate_parasitics -placement
}

# The model takes the clock's source latency into every arc; the top gives its own.
set_clock_latency -source 0 [all_clocks]
file delete $views_sdc

# views
file mkdir $::env(VIEWS_DIR)
set lib $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib

# supply pins
# The model writes the supply ports as signal inputs. They become pg_pins on the
# corner's voltage, as in the record macro's view, so the signal ports match the RTL.
set stream [open $lib]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 933 "views: no nom_voltage in $lib"
}
set maps ""
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {![$net isSpecial] || $type ni {POWER GROUND}} continue
  set name [$net getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append maps "  voltage_map ($name, $level);\n"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text \
      "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }" text]} {
    utl::error FLW 934 "views: no supply pin $name in $lib"
  }
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
source [file join [file dirname [info script]] views_bounds.tcl]
if {[env_var_exists_and_non_empty VIEWS_LEF]} {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The partition has only its supply straps on TopMetal1, and the top runs its own
  # straps between them, so the obstruction that covers the whole layer is dropped.
  set stream [open $lef]
  set text [read $stream]
  close $stream
  if {![regsub {\n *LAYER TopMetal1 ;\n *RECT [-0-9. ]+ ;(\n *END\nEND )} $text {\1} text]} {
    utl::error FLW 932 "views: no TopMetal1 obstruction at the end of $lef"
  }
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
}
utl::info FLW 931 "views: $corner written to $::env(VIEWS_DIR)"
