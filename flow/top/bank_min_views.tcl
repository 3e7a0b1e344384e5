# partition min views
# The partition's views give each output its late clock-to-output. The min view beside them
# holds the early one, so that hold repair sees the partitions' early paths. Read after the
# design, the view takes effect only once the delays are timed again.
foreach view_corner $::env(CORNERS) {
  set view $::env(BANK_VIEWS)/jmem_bank_${view_corner}_min.lib
  if {![file readable $view]} {
    utl::error FLW 1008 "no partition min view $view"
  }
  read_liberty -corner $view_corner -min $view
}
sta::delays_invalid
