# wire RC of the flow's estimates, from the fit to the routed top's extraction (rc.tcl)
# The kit's platform values read the routed top's signal wires at 0.77 of their
# extracted capacitance on average (Metal5, which carries the band crossings, at 0.43),
# and Metal2 and Metal3 at five and three times their resistance, so repair after global
# routing saw long paths up to 1.0 ns better than sign-off did. Each corner takes the
# capacitance as sign-off scales it (1.12 slow, 0.88 fast); resistance is nominal.
source $::env(TOP_FLOW)/rc.tcl
if {abs([sta::capacitance_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::resistance_sta_ui 1e3] - 1.0) > 1e-6} {
  utl::error FLW 992 "set_rc: capacitance and resistance units are not pF and kohm"
}
set rc_scales {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::env(CORNERS) {
  if {![dict exists $rc_scales $corner]} {
    utl::error FLW 993 "set_rc: no capacitance scale for corner $corner"
  }
  set scale [dict get $rc_scales $corner]
  foreach {layer values} $::rc_fit_layers {
    lassign $values cap res
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale * 1e-3}] -resistance [expr {$res * 1e-3}] \
      -corner $corner
  }
  foreach {via res} $::rc_fit_vias {
    set_layer_rc -via $via -resistance [expr {$res * 1e-3}] -corner $corner
  }
  lassign $::rc_fit_wire cap res
  set_wire_rc -signal -capacitance [expr {$cap * $scale * 1e-3}] -resistance [expr {$res * 1e-3}] -corner $corner
}
utl::info FLW 994 "set_rc: fitted wire RC set for corners $::env(CORNERS)"
