# outline of the top, in microns, from the core and the partition abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set bank_master [[ord::get_db] findMaster jmem_bank]

set ::plan(dbu) $dbu
set ::plan(die_x1) [expr {[$die xMax] / double($dbu)}]
set ::plan(die_y1) [expr {[$die yMax] / double($dbu)}]
set ::plan(core_x0) [expr {[$core xMin] / double($dbu)}]
set ::plan(core_y0) [expr {[$core yMin] / double($dbu)}]
set ::plan(core_x1) [expr {[$core xMax] / double($dbu)}]
set ::plan(core_y1) [expr {[$core yMax] / double($dbu)}]
set ::plan(core_w) [expr {$::plan(core_x1) - $::plan(core_x0)}]
set ::plan(bank_w) [expr {[$bank_master getWidth] / double($dbu)}]
set ::plan(bank_h) [expr {[$bank_master getHeight] / double($dbu)}]

# partition columns: west channel, west column, centre channel, east column
set ::plan(west_x) [expr {$::plan(core_x0) + $::env(WEST_CHANNEL)}]
set ::plan(east_x) [expr {$::plan(west_x) + $::plan(bank_w) + $::env(CENTRE_CHANNEL)}]
if {$::plan(east_x) + $::plan(bank_w) > $::plan(core_x1) + 0.001} {
  error "partitions of [format %.2f $::plan(bank_w)] um do not fit the core width of [format %.2f $::plan(core_w)] um"
}

# band between the partition rows
set ::plan(band_y0) [expr {$::plan(core_y0) + $::plan(bank_h)}]
set ::plan(band_y1) [expr {$::plan(core_y1) - $::plan(bank_h)}]
set ::plan(band_h) [expr {$::plan(band_y1) - $::plan(band_y0)}]
set ::plan(band_mid) [expr {($::plan(band_y0) + $::plan(band_y1)) / 2.0}]
if {$::plan(band_h) < 200} {
  error "band of [format %.2f $::plan(band_h)] um is too low for the top logic"
}
puts [format "plan: core %.2f x %.2f um, partition %.2f x %.2f um, band %.2f um from y %.2f" \
  $::plan(core_w) [expr {$::plan(core_y1) - $::plan(core_y0)}] $::plan(bank_w) $::plan(bank_h) \
  $::plan(band_h) $::plan(band_y0)]
