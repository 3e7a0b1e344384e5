=============================
Top: wire RC of the estimates
=============================

The route of ``d89a275`` left one setup miss at sign-off, func slow -0.016 ns
from ``u_rob/head[3]`` into ``u_seq/lowest[24]`` and ``u_seq/remaining[25]``
(`top_clean_route <top_clean_route.rst>`_). The repair after global routing
had read these paths above +0.7 ns and stopped there. This record covers the
cause, the wire RC fitted to the sign-off extraction, and the route of
``91f5b5a`` that closed setup.

Cause
=====

The flow's estimates use the platform's layer and wire RC. Against the
sign-off extraction of the ``d89a275`` route they are far off for this top:

.. list-table:: Signal wire capacitance and resistance per um, routed nets of ``d89a275``
   :header-rows: 1

   * - Layer
     - Platform, fF
     - Fitted, fF
     - Platform, ohm
     - Fitted, ohm
     - Routed length, um
   * - Metal1
     - 0.000
     - 0.127
     - 8.55
     - 0.69
     - 60,717
   * - Metal2
     - 0.169
     - 0.188
     - 2.54
     - 0.44
     - 557,302
   * - Metal3
     - 0.183
     - 0.181
     - 1.54
     - 0.44
     - 1,206,634
   * - Metal4
     - 0.166
     - 0.219
     - 0.63
     - 0.44
     - 389,149
   * - Metal5
     - 0.086
     - 0.201
     - 0.68
     - 0.44
     - 970,906

Metal5 carries the band crossings, at 0.43 of its extracted capacitance on
the platform's value. On the nets above 50 fF the platform's values give 0.77
of the extracted capacitance on average, and sign-off adds 12% at the slow
corner on top of that. Vias are 20 ohm each in the extraction and 2 ohm on the
platform.

A global route of the placed top of ``d89a275`` (``build/jmem/grt.odb``, the
flow's SDC for the first two rows, the sign-off SDC for the path):

.. list-table::
   :header-rows: 1

   * - Item
     - Platform RC
     - Fitted RC
     - Sign-off, extracted
   * - ``u_seq/lowest[24]`` setup, slow
     - +1.24 ns
     - -0.356 ns
     - -0.016 ns
   * - worst setup, slow (flow SDC)
     - +0.668 ns
     - -0.356 ns
     - -0.016 ns
   * - worst hold, fast (flow SDC)
     - -0.180 ns
     - +0.048 ns
     - +0.050 ns

The platform's estimate was 1.26 ns optimistic on the sequencer path and
0.23 ns pessimistic on the reorder buffer's return-path holds. The fitted
estimate is 0.34 ns pessimistic on the path, and within 2 ps on hold.

Fix
===

- ``flow/top/rc_lengths.tcl`` and ``flow/top/rc_fit.py`` (``make
  top-rc-fit``) fit capacitance and resistance per layer, and resistance per
  via, to the routed signal nets and the nominal sign-off extraction, by least
  squares without a constant. On ``d89a275``: 29,061 nets, total capacitance
  -0.35% of the extraction, standard deviation of the fitted to extracted
  ratio 0.180 on the 3,003 nets above 50 fF. ``flow/top/rc.tcl`` is the
  output. The script fails on a scaled SPEF (``C_UNIT 1.12 PF``), which was
  tried once.
- ``flow/top/set_rc.tcl`` applies the fit after the platform's values, with
  sign-off's capacitance scale per corner (1.12 slow, 0.88 fast), in the
  tree's repair (``cts.tcl``), the hold sessions (``hold.tcl``) and global
  routing (``global_route.tcl``). Placement keeps the platform's values.
- The repair after global routing works to ``TOP_GRT_SETUP_MARGIN`` of setup
  and to zero hold (was 1.1 ns and -0.25 ns, margins that covered the
  platform's errors).

The grid change of ``d0cb4a0`` (rail via stacks of two grids paired up to
60 um) went into the same runs, so both started from the floorplan.

Runs
====

Two runs of ``make top-gds`` from the floorplan, side by side (8 threads each),
differing only in ``TOP_GRT_SETUP_MARGIN``:

.. list-table::
   :header-rows: 1

   * - Item
     - 0.2 ns
     - 0.5 ns (kept)
   * - repair after global routing
     - 11 resized, 5 buffers, 1 removed; stopped at +0.037 ns on the estimate
     - 49 resized, 17 buffers; stopped at +0.311 ns on the estimate
   * - detailed route
     - 0 violations, 3,408 s
     - 0 violations, 3,309 s
   * - func slow setup (flow's final timing)
     - +0.123 ns
     - +0.506 ns
   * - hold, slow and fast
     - +0.168, +0.029 ns
     - +0.180, +0.038 ns
   * - shift setup, slow and fast
     - +20.069, +22.241 ns
     - +20.103, +22.257 ns

The tree's repair on the fitted RC inserted 352 hold buffers (221 on the
platform's RC in ``d89a275``), and global routing ended without overflow in
both. The 0.5 ns run is ``91f5b5a``
(``TOP_GRT_SETUP_MARGIN`` 0.5 is the default); its build was taken over as
the release build with every stage key unchanged.

Sign-off
========

``signoff run signoff/jmem.toml -j 14 --record`` on the route of ``91f5b5a``
(DRC 2,048 s of the run): **SIGNOFF PASS**, 30 checks passed.

.. list-table::
   :header-rows: 1

   * - Item
     - ``d89a275``
     - ``91f5b5a``
   * - func slow setup
     - -0.016 ns, TNS -0.030 (2 endpoints)
     - +0.506 ns, TNS 0
   * - func typ and fast setup
     - +2.178, +2.864 ns
     - +1.915, +2.705 ns
   * - hold, slow and fast (both modes)
     - +0.191, +0.050 ns
     - +0.180, +0.038 ns
   * - clock slew, latency, skew, port skew
     - 77.82 ps, 3.523, 0.507, 0.300 ns
     - 76.84 ps, 3.343, 0.403, 0.173 ns
   * - router violations, DRC, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - IR drop
     - 0.89% (10.73 mV at 206.06 mW)
     - 0.92% (11.01 mV at 206.35 mW)
   * - placed cells, cell area
     - 35,517, 534,119 um2
     - 35,621, 540,767 um2

The run started once with the setup row still in ``signoff/pending``, and the
slack check reported that nothing failed under it; that run was stopped, the
row removed, and the run above started on the same layout.

Own checks (``make -k own-checks FLAT_FROM=signoff``, with the partition's
sign-off run of 2026-12-24):

.. list-table::
   :header-rows: 1

   * - Check
     - ``d89a275``
     - ``91f5b5a``
   * - flat timing, func slow setup
     - -0.221 ns (TNS -1.533)
     - +0.005 ns (partition macro reads into ``u_port/capture_data[140]``)
   * - flat timing, hold slow and fast
     - +0.144, +0.014 ns
     - +0.134, +0.011 ns
   * - clock insertion and skew, slow and fast
     - 3.745, 1.753; 0.542, 0.329 ns
     - 3.729, 1.744; 0.572, 0.342 ns
   * - EM, top, worst of 70% of the limit
     - VSS Metal1 1.120, 18 failures
     - VDD Metal1 0.584, VSS Metal1 0.562, no failure
   * - scan, four-state
     - pass
     - pass
   * - top floorplan
     - east strip fails
     - east strip fails

The east strip rule is the one open item. The flat func slow setup of +0.005
ns is on paths inside the partitions (macro reads into the port's capture
flops), where the partition's own sign-off reads +0.029 ns.
