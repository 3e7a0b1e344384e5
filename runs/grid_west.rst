=======================================
West channel straps across the band
=======================================

The development build of ``cf7b44b`` (``runs/views_antenna.rst``) drew the
same total power as release 1.0 (204.23 mW in both sign-off runs), yet its
worst drop rose from 9.75 to 10.17 mV and its worst current density from 0.751
to 0.894 of the limit. In both layouts both worst points lie at the band's
west end.

Cause
=====

* The worst drop of both layouts is on a VSS rail at the west pins (x 11.0,
  y 1175.4 on release 1.0, y 1266.3 on the development build). The first VSS
  strap of the band stands at x 77.6, so these rails are fed from one end over
  67 um. Along the development build's rail at y 1266.3 the drop falls from
  10.17 mV at x 11.0 to 8.51 mV at the strap and 8.08 mV at the next one
  (``VSS.voltage.csv`` of its sign-off run).
* The worst Metal1 line of both layouts is on the band's lowest VDD rail
  (y 975.24), between x 35.8 and 39.4. The partition grids' straps in the west
  channel (VSS at x 13.04 to 23.04, VDD at x 26.16 to 36.16) stop at the
  band's edges, 0.6 um past that rail, so the rail is the only joint between
  the channel strap and the band's grid. The current along it is nearly the
  same over 40 um (0.220 mA from x 35.8 to 58.6, 0.216 mA at x 74), so little
  of it comes from the cells on the way.
* Both figures therefore depend on the cells at the band's southwest corner,
  which differ between the two layouts (the hold cells of the AXI4-Lite inputs
  and the places of the scan trunk buffers).

Fix
===

``flow/top/pdn.tcl`` (``0676aee``) adds a VDD and VSS pair of TopMetal1
straps to the core grid on the channel straps' own x, so that pdngen merges
them into two straps from the south edge to the north edge, with a via stack
on every band rail. ``pdn_vias.tcl`` then removes, as before, the band
straps' stacks that stand within 60 um east of a channel stack (120 stacks
against 13 before), and stops the grid step (``FLW-0986``) unless exactly
one strap of each net crosses the band in the west channel. With the pair
left out, the step stops with
``[ERROR FLW-0986] pdn: 0 VDD TopMetal1 straps cross the band in the west channel, not 1``.

Trial
=====

The grid of the development build's routed top (``build/jmem/final.odb``) was
rebuilt twice from the floorplan's scripts, once as committed before the fix
(A, the control) and once with the pair (B), by this session in the top's
flow environment (``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk
run RUN_SCRIPT=...``)::

  read_db $::env(REGRID_IN)
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
  }
  source $::env(REGRID_PDN)
  pdngen
  source $::env(TOP_FLOW)/pdn_vias.tcl
  write_db $::env(REGRID_OUT)

Each result was placed as ``build/jmem/final.odb`` of a scratch tree and run
through ``signoff run signoff/jmem.toml --only power,ir`` and ``make check-em
EM_LEVELS=jmem``. That run leaves the partitions' own power out (30.44 mW of
top logic, sign-off's note: "the power of jmem_bank is only what Liberty and
power.macro_mw state"), so its figures are the top's alone and differ from a
full sign-off run. A against B is like for like. ``signoff run --only grid``
passed on B (7 of 7).

.. list-table:: Top alone at 1.0 times (drop) and 1.25 times (current density)
   :header-rows: 1

   * - Figure
     - A, grid before the fix
     - B, with the pair
   * - worst drop VSS / VDD (mV)
     - 10.12 / 8.73
     - 3.61 / 3.41
   * - worst Metal1 line, VDD
     - 1.297, 24 lines over, at (35.76, 975.24)
     - 0.551 at (358.01, 1179.36)
   * - worst Metal1 line, VSS
     - 0.725 at (24.41, 971.46)
     - 0.441 at (317.21, 1175.58)
   * - east tap's TopMetal2, VDD / VSS (mA)
     - 30.86 / 28.01
     - 15.91 / 14.91
   * - worst TopMetal1 line
     - 0.060
     - 0.072 (the channel pair at the band's edges)

The east tap's strap carries twice the current in A, so without the pair the
band takes much of its current over TopMetal2 from the east tap, 3.5 mm away.
With it the north and south taps also feed the band through the channel
straps. Drop and current density at the
band's west end then no longer follow the placement of a few cells.

The trial also shows a limit of the grid that is not fixed here: over each
partition the top's TopMetal1 straps stop 1.6 to 45 um short of the band's
own straps on the same x, so the band's straps meet the partitions' only
through TopMetal2 and the channel pair. The release 1.1 build is the first
routed layout with the pair (``runs/release_1_1.rst``).
