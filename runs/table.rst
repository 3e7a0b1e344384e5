=========
Run table
=========

One row per run that decided something, newest last. WNS and TNS are setup at
the slow corner, hold is the worst hold slack at the fast corner (not repaired
before the clock tree). Placement figures use placement parasitics and ideal
clocks. Area is the standard-cell and macro area of the level.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Command, commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - jmem_bank
     - placement
     - ``make bank-place``, platform SRAM Liberty
     - stopped
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - `bank_place <bank_place.rst>`_ run 1
   * - jmem_bank
     - placement
     - ``make bank-place``, placement not timing driven
     - -3.15
     - not recorded
     - not recorded
     - n/a
     - n/a
     - n/a
     - `bank_place <bank_place.rst>`_ run 2
   * - jmem_bank
     - placement
     - ``make bank-place``, ``d38db8b``
     - +0.574
     - 0
     - -0.056
     - n/a
     - n/a
     - 864,991
     - `bank_place <bank_place.rst>`_ run 3
   * - jmem
     - placement
     - ``make top-place``, provisional abstract, timing driven
     - -0.52
     - not recorded
     - not recorded
     - n/a
     - n/a
     - n/a
     - `top_place <top_place.rst>`_ run 1
   * - jmem
     - global placement
     - ``make top-place``, partition views, timing driven
     - diverged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_place <top_place.rst>`_ run 2
   * - jmem
     - placement, before repair_timing
     - scratch session, plain global placement
     - -9.37
     - not recorded
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_place <top_place.rst>`_ run 3
   * - jmem
     - placement
     - ``make top-place``, ``913d8c4`` (sequencer and header paths restructured)
     - -0.005
     - -0.005
     - +0.004
     - n/a
     - n/a
     - 7,125,081
     - `top_place <top_place.rst>`_ run 4
   * - jmem_bank
     - clock tree
     - ``make bank-cts``, ``8f5d44b``
     - +0.078
     - 0
     - +0.027
     - n/a
     - n/a
     - 908,413
     - `bank_cts <bank_cts.rst>`_
   * - jmem
     - placement
     - ``make top-place``, ``8e15216`` (list macros east, band 359.10 um)
     - +0.051
     - 0
     - +0.088
     - 6,845 (global-route probe)
     - n/a
     - not recorded
     - `top_place <top_place.rst>`_ runs 5 and 6
   * - jmem_bank
     - global route
     - ``make bank-grt``, ``dc05231``
     - not recorded
     - not recorded
     - not recorded
     - 0
     - n/a
     - not recorded
     - `bank_route <bank_route.rst>`_
   * - jmem_bank
     - detailed route
     - ``make bank-route``, ``dc05231``
     - -0.046 (extracted)
     - -0.120
     - -0.074
     - 0
     - 0
     - not recorded
     - `bank_route <bank_route.rst>`_
   * - jmem_bank
     - routed ECO, final
     - ``make bank-final``, ``3da6ea9`` (run 1)
     - -0.116
     - -0.532
     - +0.058
     - 0
     - 0
     - not recorded
     - `bank_route <bank_route.rst>`_ run 1
   * - jmem_bank
     - routed ECO, final
     - ``make bank-final``, ``b9d1d53`` (run 3)
     - -0.025
     - -0.025
     - +0.051
     - 0
     - 0
     - not recorded
     - `bank_route <bank_route.rst>`_ run 3
   * - jmem_bank
     - sign-off
     - ``signoff run signoff/jmem_bank.toml --record``, ``50b9d45`` (run 4)
     - +0.029
     - 0
     - +0.051
     - 0
     - 0 (KLayout deck)
     - 922,461 (cells 322,052, macros 600,410)
     - `bank_route <bank_route.rst>`_, SIGNOFF PASS
   * - jmem
     - clock tree
     - ``make top-cts``, ``dc05231``
     - +0.05 (flow)
     - not recorded
     - +0.05 (flow)
     - n/a
     - n/a
     - not recorded
     - `top_route <top_route.rst>`_
   * - jmem
     - global route
     - ``make top-grt``, ``dc05231``
     - -0.289
     - not recorded
     - -0.151
     - 0
     - n/a
     - not recorded
     - `top_route <top_route.rst>`_
   * - jmem
     - detailed route, capped at pass 6
     - ``make top-route``, ``f2d8e81``
     - not timed
     - not timed
     - not timed
     - 0
     - 1,079 (router)
     - not recorded
     - `top_route <top_route.rst>`_
   * - jmem
     - sign-off of the capped route
     - ``signoff run signoff/jmem.toml --record``, ``1e1bbfc``
     - -3.817
     - -452.9
     - -0.314 (-0.504 shift slow)
     - 0
     - 243 (KLayout deck), 1,027 router
     - 7,212,566 (cells 530,932, macros 6,681,634)
     - `top_route <top_route.rst>`_, SIGNOFF FAIL
   * - jmem
     - global route, band 423.36 um
     - ``make top-grt``, ``51cfea1``
     - no violation (flow)
     - 0 (flow)
     - +0.051 (flow)
     - 0
     - n/a
     - not recorded
     - `top_route <top_route.rst>`_ second route
   * - jmem
     - sign-off, route stopped after pass 4
     - ``signoff run signoff/jmem.toml --record``, ``a017e3f``
     - -0.706
     - -25.04
     - -0.096 (-0.126 shift typ)
     - 0
     - 164 (KLayout deck), 893 router
     - 7,226,013 (cells 544,378, macros 6,681,634)
     - `top_route <top_route.rst>`_, SIGNOFF FAIL
   * - jmem
     - global route, no hold repair on ideal clocks, hold stage before routing
     - ``make top-grt``, ``a247aee``
     - +0.490 (flow estimate)
     - 0 (flow)
     - -0.249 (flow estimate, repaired to -0.25)
     - 0
     - n/a
     - not recorded
     - `top_clean_route <top_clean_route.rst>`_
   * - jmem
     - sign-off, detailed route to 0 violations
     - ``signoff run signoff/jmem.toml --record``, ``a247aee`` with ``TOP_ROUTE_ARGS`` empty
     - -0.220
     - -3.102
     - +0.047 (all modes and corners pass)
     - 0
     - 1 (KLayout deck, M5.b), 0 router
     - 7,215,335 (cells 533,700, macros 6,681,634)
     - `top_clean_route <top_clean_route.rst>`_, SIGNOFF FAIL
   * - jmem
     - global route, branch-clock registers buffered, setup margin 0.7 ns
     - ``make top-grt``, ``9e8679a``
     - +0.617 (flow estimate, repaired toward +0.7)
     - 0 (flow)
     - -0.246 (flow estimate, repaired to -0.25)
     - 0
     - n/a
     - not recorded
     - `top_clean_route <top_clean_route.rst>`_
   * - jmem
     - sign-off, detailed route to 0 violations
     - ``signoff run signoff/jmem.toml --record``, ``9e8679a``
     - -0.086
     - -0.086
     - +0.044 (all modes and corners pass)
     - 0
     - 1 (KLayout deck, M5.b), 0 router
     - 7,215,543 (cells 533,909, macros 6,681,634)
     - `top_clean_route <top_clean_route.rst>`_, SIGNOFF FAIL only on the two clock-slew rows of the pending list, which no longer failed; setup and M5.b open
   * - jmem
     - detailed route, setup margin 1.1 ns (trial)
     - ``make top-gds``, ``9e8679a`` with ``SETUP_SLACK_MARGIN`` 1.1
     - -0.128 (flow's final timing)
     - -0.255 (flow)
     - +0.038 (flow)
     - 0
     - 0 router
     - not recorded
     - `top_clean_route <top_clean_route.rst>`_, not signed off
   * - jmem
     - sign-off, grid via stacks and Metal5 gap mended, setup margin 1.1 ns
     - ``signoff run signoff/jmem.toml --record``, ``d89a275``
     - -0.016
     - -0.030
     - +0.050 (all modes and corners pass)
     - 0
     - 0 (KLayout deck), 0 router
     - 7,215,753 (cells 534,119, macros 6,681,634)
     - `top_clean_route <top_clean_route.rst>`_, SIGNOFF FAIL only on the M5.b row of the pending list, which no longer failed; setup open
   * - jmem
     - detailed route, fitted wire RC, setup margin 0.2 ns after global routing (trial)
     - ``make top-gds``, ``91f5b5a`` with ``TOP_GRT_SETUP_MARGIN`` 0.2
     - +0.123 (flow's final timing)
     - 0 (flow)
     - +0.029 (flow)
     - 0
     - 0 router
     - not recorded
     - `top_rc_fit <top_rc_fit.rst>`_, not signed off
   * - jmem
     - sign-off, fitted wire RC, setup margin 0.5 ns, grid via stacks paired to 60 um
     - ``signoff run signoff/jmem.toml --record``, ``91f5b5a``
     - +0.506
     - 0
     - +0.038 (all modes and corners pass)
     - 0
     - 0 (KLayout deck), 0 router
     - 7,222,402 (cells 540,767, macros 6,681,634)
     - `top_rc_fit <top_rc_fit.rst>`_, SIGNOFF PASS
   * - jmem_bank
     - global route, 81 um channels, 20 um between the macro pairs
     - ``make bank-grt``, outline trial before ``b4eda5f``
     - not reached
     - not reached
     - not reached
     - 2,226
     - n/a
     - not recorded
     - `bank_outline <bank_outline.rst>`_, stopped (GRT-0116)
   * - jmem_bank
     - global route, 89.7 um channels, 4 um gap, Metal3 0.3 and Metal5 0.15
     - ``make bank-grt``, outline trial before ``b4eda5f``
     - not reached
     - not reached
     - not reached
     - 99
     - n/a
     - not recorded
     - `bank_outline <bank_outline.rst>`_, stopped (GRT-0116)
   * - jmem_bank
     - sign-off, 1,704.96 x 956.34 um outline
     - ``signoff run signoff/jmem_bank.toml``, ``1a9634c``
     - +0.004
     - 0
     - +0.005
     - 0
     - 0 (KLayout deck), 0 router
     - 918,082 (cells 317,672, macros 600,410)
     - `bank_outline <bank_outline.rst>`_, SIGNOFF FAIL on clock slew at typ (267.8 ps, 4 pins)
   * - jmem
     - detailed route on the ``1a9634c`` partition
     - ``make top-gds``, ``6d11f4b``
     - +0.550 (flow's final timing)
     - 0 (flow)
     - +0.041 (flow)
     - 0
     - 0 router
     - not recorded
     - `bank_outline <bank_outline.rst>`_
   * - jmem
     - sign-off on the ``1a9634c`` partition, core 3,504.00 x 2,336.04 um
     - ``signoff run signoff/jmem.toml --record``, ``6d11f4b``
     - +0.550
     - 0
     - +0.041 (all modes and corners pass)
     - 0
     - 0 (KLayout deck), 0 router
     - 7,217,840 (cells 536,315, macros 6,681,526)
     - `bank_outline <bank_outline.rst>`_, SIGNOFF FAIL only on levels (the partition's verdict)
   * - jmem_bank
     - sign-off, a clock-gate copy for each interface channel
     - ``signoff run signoff/jmem_bank.toml --record``, ``f34f0fd``
     - +0.100
     - 0
     - +0.078
     - 0
     - 0 (KLayout deck), 0 router
     - 916,925 (cells 316,515, macros 600,410)
     - `channel_gates <channel_gates.rst>`_, SIGNOFF PASS
   * - jmem
     - detailed route on the ``f34f0fd`` partition
     - ``make top-gds``, ``be69fbb``
     - +0.342 (flow's final timing)
     - 0 (flow)
     - +0.012 (flow)
     - 0
     - 0 router
     - not recorded
     - `channel_gates <channel_gates.rst>`_
   * - jmem
     - sign-off on the ``f34f0fd`` partition
     - ``signoff run signoff/jmem.toml --record``, ``be69fbb``
     - +0.342
     - 0
     - +0.012 (all modes and corners pass)
     - 0
     - 0 (KLayout deck), 0 router
     - 7,218,242 (cells 536,716, macros 6,681,526)
     - `channel_gates <channel_gates.rst>`_, SIGNOFF PASS
   * - jmem_bank
     - sign-off, setup repaired to a 0.2 ns margin, first build
     - ``signoff run signoff/jmem_bank.toml --record``, ``9bb1c87`` with the margin
     - +0.105
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck), 0 router
     - not recorded
     - `closure_margin <closure_margin.rst>`_, SIGNOFF FAIL on electrical (``u_mem3/u_macro/A_DOUT[42]`` 68.42 fF, limit 64)
   * - jmem_bank
     - sign-off, read data pins buffered in the ECO's setup round
     - ``signoff run signoff/jmem_bank.toml --record``, ``37f7985``
     - +0.104
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck), 0 router
     - 916,707 (cells 316,297, macros 600,410)
     - `closure_margin <closure_margin.rst>`_, SIGNOFF PASS (29 passed)
   * - jmem_bank
     - release bars on the same layout
     - ``signoff run signoff/jmem_bank.toml --release``, ``37f7985``
     - +0.104
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck), 0 router
     - 916,707
     - SIGNOFF PASS (30 passed, record compared)
   * - jmem
     - sign-off of the rebuilt top, ECO without clock leaf buffers
     - ``signoff run signoff/jmem.toml --record``, ``450dd61``
     - +0.371
     - 0
     - +0.081
     - 0
     - not run (stopped after ``clocks`` failed)
     - not recorded
     - `closure_margin <closure_margin.rst>`_, ``clocks`` failed on slew at typ (151.14 ps, 3 pins); the run was stopped
   * - jmem
     - ECO with clock leaf buffers, final layout
     - ``make top-gds``, ``14a95a8``
     - +0.371 (flow's final timing)
     - 0 (flow)
     - +0.081 (flow)
     - 0
     - 0 router
     - not recorded
     - `closure_margin <closure_margin.rst>`_
   * - jmem
     - sign-off of the final layout
     - ``signoff run signoff/jmem.toml --record``, ``14a95a8``
     - +0.371
     - 0
     - +0.081 (all modes and corners pass)
     - 0
     - 0 (KLayout deck), 0 router
     - 7,218,049 (cells 536,524, macros 6,681,526)
     - `closure_margin <closure_margin.rst>`_, SIGNOFF PASS (30 passed)
   * - jmem
     - release bars on the final layout
     - ``signoff run signoff/jmem.toml --release``, ``14a95a8``
     - +0.371
     - 0
     - +0.081
     - 0
     - 0 (KLayout deck), 0 router
     - 7,218,049 (cells 536,524, macros 6,681,526)
     - `closure_margin <closure_margin.rst>`_, SIGNOFF PASS (31 passed); one run began before the record run ended and compared against the earlier record; a second, begun after the record run, also passed (31 passed, record compared with the final record)
   * - jmem_bank
     - release 1.0, clean checkout to sign-off
     - ``make signoff``, then ``signoff run signoff/jmem_bank.toml --release``, ``89d0080``
     - +0.104
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck), 0 router
     - 916,707 (cells 316,297, macros 600,410)
     - `release_1_0 <release_1_0.rst>`_, SIGNOFF PASS (29 passed in ``make signoff``, 30 with the lock in ``--release``)
   * - jmem
     - release 1.0, clean checkout to sign-off
     - ``make signoff``, then ``signoff run signoff/jmem.toml --release``, ``89d0080``
     - +0.371
     - 0
     - +0.081
     - 0
     - 0 (KLayout deck), 0 router
     - 7,218,049 (cells 536,524, macros 6,681,526)
     - `release_1_0 <release_1_0.rst>`_, SIGNOFF PASS (30 passed in ``make signoff``, 31 with the lock in ``--release``)
   * - jmem
     - routed top of the development tree on the first min views, flow's final timing
     - ``make top-gds`` in ``/var/cache/jmem-dev``, flow of ``11fb3c3`` without the ECO setup margin
     - +0.181
     - 0
     - +0.082
     - 0
     - 0 router
     - not measured
     - `views_antenna <views_antenna.rst>`_, setup short of release 1.0's +0.371, which led to the ECO setup margin of 0.4 ns
   * - jmem
     - the same route, ECO with setup to 0.4 ns
     - ``make top-gds`` in ``/var/cache/jmem-dev``, ``11fb3c3``
     - +0.453
     - 0
     - +0.082
     - 0
     - 0 router
     - not measured
     - `views_antenna <views_antenna.rst>`_, flat antenna check: no crossing or top-only net over the limit
   * - jmem_bank
     - development tree, ECO with diodes at record macro pins, sign-off
     - ``make bank-gds`` and ``signoff run signoff/jmem_bank.toml`` in ``/var/cache/jmem-dev2``, ``cf7b44b``
     - +0.104
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck)
     - 1,630,521 die, 56.99% utilization
     - `views_antenna <views_antenna.rst>`_, SIGNOFF PASS (29 passed), 19,654 cells
   * - jmem
     - development tree, top from synthesis on the new views, sign-off
     - ``make top-gds`` and ``signoff run signoff/jmem.toml`` in ``/var/cache/jmem-dev2``, ``cf7b44b``
     - +0.376
     - 0
     - +0.081
     - 0
     - 0 (KLayout deck)
     - 8,312,507 die, 88.18% utilization
     - `views_antenna <views_antenna.rst>`_, SIGNOFF PASS (30 passed); flat antenna check fails on one net; shift setup, drop and current density worse than release 1.0
   * - jmem
     - grid rebuilt on the routed development top, A as before and B with the west channel pair; ``signoff run --only power,ir`` (top alone) and ``make check-em``
     - scratch tree on the ``cf7b44b`` database, pdn scripts of ``a211757`` (A) and ``0676aee`` (B)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
     - `grid_west <grid_west.rst>`_, drop 10.12 (A) and 3.61 mV (B), worst Metal1 line 1.297 (A, 24 over) and 0.551 (B)
   * - jmem_bank
     - release 1.1, ``make signoff`` in a clean clone
     - ``make signoff``, ``0676aee``
     - +0.104
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck)
     - 1,630,521 die, 56.99% utilization
     - `release_1_1 <release_1_1.rst>`_, SIGNOFF PASS (30 passed) and ``--release`` PASS; layout identical to the development build of ``cf7b44b``
   * - jmem
     - release 1.1, ``make signoff`` in a clean clone
     - ``make signoff``, ``0676aee``
     - +0.402
     - 0
     - +0.082
     - 0
     - 0 (KLayout deck)
     - 8,312,507 die, 88.18% utilization
     - `release_1_1 <release_1_1.rst>`_, SIGNOFF PASS (31 passed) and ``--release`` PASS; drop 5.25 mV, current density 0.525; flat antenna check fails on one top-only net (200.2); shift setup 72 ps below release 1.0
   * - jmem
     - ECO again on a copy of the release 1.1 build, with diodes at cell inputs within 5% of the antenna rule; flat antenna check
     - ``make top-gds check-antenna-flat`` in ``/var/cache/jmem-dev5``, HEAD after ``ec3a420`` (global route hook as at ``0676aee``)
     - +0.390 (flow)
     - 0
     - +0.082 (flow)
     - 0
     - 0 router
     - not measured
     - `release_1_1 <release_1_1.rst>`_, 7 margin diodes; ``check-antenna-flat: PASS, 0 markers``; not signed off. A first copy with ``repair_antennas -ratio_margin 5`` kept the net at 200.2
   * - jmem
     - ECO again on a copy of the release 1.1 build, shift-mode setup session at the slow corner (trial 1)
     - ``make top-gds``, ``signoff --only timing`` in ``/var/cache/jmem-dev6``, ``f6c2762``
     - +0.401
     - 0
     - +0.081
     - 0
     - 0 router
     - not measured
     - `shift_setup <shift_setup.rst>`_, 34 cells sized up; shift setup +20.223 / +21.551 / +22.197; a fast-corner session stopped with RSZ-0074
   * - jmem
     - as trial 1, with a buffer halfway along each scan trunk net over 0.4 ns of slew (trial 2)
     - ``make top-gds``, ``signoff --only timing``, ``check-flat-timing`` in ``/var/cache/jmem-dev6``, ``fe4ed3f``
     - +0.443
     - 0
     - +0.081
     - 0
     - 0 router
     - not measured
     - `shift_setup <shift_setup.rst>`_, 10 trunk buffers; shift setup +20.222 / +21.565 / +22.242; flat shift +20.268 / +22.330 (0.1.3)
   * - jmem_bank
     - release 1.2, ``make signoff`` in a clean clone
     - ``make bank-gds bank-views-final`` at ``d0c6d30``, then ``make signoff`` at ``38b1f27``
     - +0.104
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck)
     - 1,630,521 die, 56.99% utilization
     - `release_1_2 <release_1_2.rst>`_, SIGNOFF PASS (30 passed) and ``--release`` PASS; layout that of release 1.1
   * - jmem
     - release 1.2, ``make signoff`` in a clean clone, restarted after routing with the final ECO
     - ``make signoff``, ``6668cba`` through routing, ``38b1f27`` from the ECO on
     - +0.443
     - 0
     - +0.081
     - 0
     - 0 (KLayout deck)
     - 8,312,507 die, 88.19% utilization
     - `release_1_2 <release_1_2.rst>`_, SIGNOFF PASS (31 passed) and ``--release`` PASS; every own check passes, flat antenna 0 markers; shift setup +20.222 / +21.565 / +22.242; flat clock skew 0.666
   * - jmem
     - trial 1 again after release 1.2, flat clock measured
     - ``make top-gds``, ``signoff --only timing``, ``check-clock-tree`` in ``/var/cache/jmem-dev6``, ``eco.tcl`` of ``f6c2762``
     - +0.401
     - 0
     - +0.081
     - 0
     - 0 router
     - not measured
     - `shift_setup <shift_setup.rst>`_, flat skew 0.614 slow (release 1.2: 0.666); shift setup +20.223 / +21.551 / +22.197
   * - jmem
     - trial 3: scan trunk repeater chains, clock tracks obstructed during the ECO's routing
     - ``make top-gds``, ``signoff --only timing``, ``check-clock-tree`` in ``/var/cache/jmem-dev7`` (not committed)
     - +0.409
     - 0
     - +0.081
     - 0
     - 4 shorts left by the func session
     - not measured
     - `shift_setup <shift_setup.rst>`_, flat skew 0.609; shift setup +19.961 / +21.354 / +22.136, the chains slower than one buffer
   * - jmem
     - trial 4: one sg13g2_buf_16 per trunk, wide trunk nets, clock tracks obstructed
     - ``make top-gds`` in ``/var/cache/jmem-dev7``, ``runs/shift_setup/*_trial4.tcl``
     - stopped
     - stopped
     - stopped
     - 0
     - short on ``u_rob/_02529_`` (``FLW-1026``), also after three rounds of rerouting
     - not measured
     - `shift_setup <shift_setup.rst>`_
   * - jmem
     - trial 5: release 1.2's trunk buffers, guarded nets routed again after the ECO's routing
     - ``make top-gds``, ``signoff --only timing``, ``check-clock-tree`` in ``/var/cache/jmem-dev7``, ``runs/shift_setup/*_trial5.tcl``
     - +0.443
     - 0
     - +0.081
     - 0
     - 0 router
     - not measured
     - `shift_setup <shift_setup.rst>`_, flat skew 0.666: the router ignored obstructions made after its first run
   * - jmem
     - release 1.0's layout on the present partition views
     - ``signoff --only timing`` on a checkout of ``89d0080`` with release 1.2's views
     - +0.371
     - 0
     - +0.081
     - n/a
     - n/a
     - n/a
     - `shift_setup <shift_setup.rst>`_, shift setup +20.066 / +21.397 / +22.152 (on its own views +22.325 at the fast corner)
   * - jmem_bank
     - release 1.3, ``make signoff`` in a clean clone
     - ``make bank-gds bank-views-final`` at ``41a88c1``, then ``make signoff`` at ``d872d6b``
     - +0.104
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck)
     - 1,630,521 die, 56.99% utilization
     - `release_1_3 <release_1_3.rst>`_, SIGNOFF PASS (30 passed) and ``--release`` PASS; netlist that of release 1.2
   * - jmem
     - release 1.3, ``make signoff`` in a clean clone, in three parts
     - ``make top-route`` at ``41a88c1``, ``make signoff`` at ``d872d6b`` from the ECO on
     - +0.401
     - 0
     - +0.081
     - 0
     - 0 (KLayout deck)
     - 8,312,507 die, 88.19% utilization
     - `release_1_3 <release_1_3.rst>`_, SIGNOFF PASS (31 passed) and ``--release`` PASS; every own check passes, flat antenna 0 markers; shift setup +20.223 / +21.551 / +22.197; flat clock skew 0.614
   * - jmem_bank
     - development build with shared ties, spare cells and the ECO's read pins buffered once
     - ``make bank-gds``, ``signoff run`` in ``/var/cache/jmem-dev8`` at ``8bdbf95``
     - +0.094
     - 0
     - +0.057
     - 0
     - 0 (KLayout deck)
     - 1,630,521 die, 56.11% utilization
     - `cell_recovery <cell_recovery.rst>`_, SIGNOFF FAIL: two spare tie nets extracted in two parts, and ``record``; 17,365 cells
   * - jmem_bank
     - development build, spare inputs tied a row at a time, ties placed to 35 um
     - ``make bank-gds``, ``signoff run`` in ``/var/cache/jmem-dev9`` at ``2a1ff76``
     - +0.095
     - 0
     - +0.079
     - 0
     - 0 (KLayout deck)
     - 1,630,521 die, 56.32% utilization
     - `cell_recovery <cell_recovery.rst>`_, SIGNOFF FAIL on ``record`` only; 17,594 cells; clock insertion 1.745 to 2.388 ns slow, sign-off skew 0.437; workload power 44.02 mW
   * - jmem_bank
     - present RTL and flow, clean clone
     - ``make bank-gds bank-views-final`` from ``8a5e202`` to ``80cefce``, ``signoff run`` (``--record``, then again) at ``b28383e``
     - +0.095
     - 0
     - +0.079
     - 0
     - 0 (KLayout deck)
     - 1,630,521 die, 56.32% utilization
     - `repair_layout <repair_layout.rst>`_, SIGNOFF PASS (30 passed, record compared); scan enable timed in shift mode, shift setup +19.319 / +22.092
   * - jmem
     - present RTL and flow, clean clone, up to the ECO
     - ``make top-gds TOP_CPUS=0-7`` at ``fdeb4c3``, ECO again at ``ce0a55b``
     - n/a
     - n/a
     - n/a
     - 0 after routing
     - n/a
     - n/a
     - `repair_layout <repair_layout.rst>`_, routing 6,726 s; the ECO stopped on RSZ-0074 and FLW-1028 (both mended), then left a Metal2 short to a VSS via stack
   * - jmem
     - ECO trials on the routed database
     - ``make top-gds TOP_CPUS=0-7`` at ``bceaed0``, ``caf1d2f``, ``693f84c``, ``8b87418``; ``TOP_ECO_SETUP_MARGIN=0.25`` and a crossing-net round in a second clone
     - n/a
     - n/a
     - n/a
     - 0 after routing
     - 1 to 46 left in the ECO's routing
     - n/a
     - `repair_layout <repair_layout.rst>`_, every trial stopped on a short against a band strap's rail via stack
   * - jmem
     - routed database without ECO, final stage only
     - ``make top-gds TOP_FINAL_FROM=route`` in a second clone at ``18ae790``
     - +0.277
     - 0
     - +0.003
     - 0
     - 0
     - n/a
     - `repair_layout <repair_layout.rst>`_, final stage's own timing; comparison only
   * - jmem
     - ECO, final, GDS and sign-off of the present RTL
     - ``make top-gds TOP_CPUS=0-7`` at ``18ae790`` (one ``VSS`` rail via stack removed), ``signoff run signoff/jmem.toml --record``
     - +0.442
     - 0
     - +0.080
     - 0
     - 0
     - 529,270 cells, 88.09% utilization
     - `repair_layout <repair_layout.rst>`_, SIGNOFF FAIL on ``rtl`` only (29 passed); 32,042 placed cells; skew 0.592; check-em and report-power fail on four unjudged ``VDD`` via lines
   * - jmem
     - global routing, RTL without equal registers
     - ``make top-route TOP_CPUS=0-7`` at ``fb6530e`` in a clean clone
     - +0.285 (0.5 margin)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `equal_registers <equal_registers.rst>`_, ``signoff run --only rtl`` on the placed top: every item passes
   * - jmem
     - detailed routing
     - as above
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - `equal_registers <equal_registers.rst>`_, 11,363 s, two antenna rounds
   * - jmem
     - ECO, final and sign-off
     - ``make top-gds`` at ``d0ba011`` and ``497daf0``, ``signoff run signoff/jmem.toml --record``
     - +0.530
     - 0
     - +0.080
     - 0
     - 0
     - 523,110 cells
     - `equal_registers <equal_registers.rst>`_, SIGNOFF PASS (30); flat hold on the kit's Liberty -0.006 ns; flat antenna 8 markers on one net
   * - jmem
     - ECO with port delay cells, final and ``--release``
     - ``make top-gds`` at ``26da35d``, ``signoff run --release`` at ``a652020``
     - +0.531
     - 0
     - +0.080
     - 0
     - 0
     - 523,367 cells, 88.02% utilization
     - `equal_registers <equal_registers.rst>`_, SIGNOFF PASS (31) at both levels; flat antenna 8 markers on one net (216.1 on Metal4)
   * - jmem
     - ECO with the partition inputs' inside antenna ratio
     - ``make top-gds`` at ``6d1cc2d`` before its filter fix
     - stopped
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - `partition_antenna <partition_antenna.rst>`_, ``invalid command name "NULL"`` after the first margin round
   * - jmem
     - ECO, final and ``--release``
     - ``make top-gds`` at ``6d1cc2d``, ``signoff run --release`` at ``d348955``
     - +0.531
     - 0
     - +0.080
     - 0
     - 0
     - 523,373 cells, 88.02% utilization
     - `release_1_4 <release_1_4.rst>`_, SIGNOFF PASS (31) at both levels (partition 30); flat antenna 0 markers
