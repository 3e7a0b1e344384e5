==============================
Layout of the repaired RTL
==============================

The RTL repair of ``b3a7fcd`` (the AXI4-Lite slave drops an access whose
valids were withdrawn before its handshake, and the sequencer lets five
entries in flight) and the shift constraints of ``a8a21fc`` (``scan_en``
timed in shift mode) need a new layout of the top. The partition's RTL and
flow SDC did not change, but its sign-off now times the scan enable. Both
levels were built with the flow after release 1.3 (shared ties, spare cells,
joined TopMetal1 straps, repair causes of ``runs/cell_recovery.rst``), with
the top's partition-edge diodes placed again (``e8e308b``).

How it was built
================

The build was made in a clone of the repository beside the locked limits,
with ``build/`` linked to a new, empty folder under ``/var/cache``.

#. ``make bank-gds bank-views-final`` on six cores, started at ``8a5e202``.
   The clone was moved to ``80cefce`` while the partition was routed. The
   partition's inputs are the same at both commits except its shift SDC,
   which only the final stage reads, and that stage ran at ``80cefce``.
   Routing took 783 s, the ECO 1,718 s and the views 229 s.
#. ``make bank-final-clock`` gave the partition's insertion, slow 1.745 to
   2.388 ns and fast 0.760 to 1.011 ns, which ``fdeb4c3`` sets as
   ``TOP_BANK_INSERTION``.
#. ``make top-gds TOP_CPUS=0-7`` at ``fdeb4c3``. Global routing placed the
   4,315 partition-edge diodes, and its antenna repair found 92, 20 and 0
   violations. The routing stage took 6,726 s (release 1.3: 4,177 s). Its
   first detailed routing fell from 38,755 violations to 19,430 after three
   passes (12,003 Metal2 shorts) and reached 0 after 23. One antenna round
   followed (34 nets, 49 diodes), and the second routing reached 0 after 10
   passes.
#. The ECO stopped twice and was mended each time (stage keys kept every
   stage up to routing):

   - its shift-mode setup session at the slow corner started at 14.220 ns, on
     the scan enable's tree, below the session's margin of 20.6 ns for the
     scan paths, and rebuffering that tree stopped it with ``RSZ-0074``.
     ``04546d8`` leaves paths from ``scan_en`` out of that session only;
     sign-off still times them. The session then went from 20.024 to
     20.317 ns;
   - the router left one short of ``bank_ret_data\[142\]`` against ``VSS``
     on Metal2, and the step that routes such nets again stopped with
     ``FLW-1028``, since it looked the net up without its escapes. This path
     had never run, because every ECO routing of release 1.3 ended clean.
     ``ce0a55b`` mends the lookup.

Partition
=========

``signoff run signoff/jmem_bank.toml --record`` on this partition gave
SIGNOFF PASS (29 checks, record written) and the committed
``runs/signoff.csv`` rows. A second run with ``--out build/signoff/jmem_bank``
gave SIGNOFF PASS with 30 checks, the record compared (19 of 19).
``make check-floorplan-bank`` passed (10 of 10).

.. list-table:: Partition sign-off, this build against release 1.3
   :header-rows: 1

   * - Figure
     - This build
     - Release 1.3
   * - func setup, slow / typ / fast (ns)
     - +0.095 / +0.620 / +0.919
     - +0.104 / +0.613 / +0.909
   * - func hold, slow / typ / fast (ns)
     - +0.248 / +0.140 / +0.079
     - +0.251 / +0.149 / +0.076
   * - shift setup, slow / fast (ns)
     - +19.319 / +22.092
     - +21.862 / +23.028
   * - clock latency, skew (ns)
     - 2.018, 0.437
     - 1.888, 0.333
   * - workload power (mW)
     - 44.02
     - 43.45
   * - VDD drop at 1.0 times (mV)
     - 0.97
     - 1.07
   * - cell area (um2), routed utilization
     - 305,503, 56.32%
     - 316,297, 56.99%
   * - placed cells
     - 17,594
     - 19,654
   * - timed endpoints
     - 13,038
     - 10,956

The shift setup now ends at the clock gates' test enables, from ``scan_en``
(``runs/scan_enable.rst``). The figures equal those of the development build
of ``2a1ff76`` in ``runs/cell_recovery.rst``, which had the same partition
inputs.

Top
===

With the scan enable mends (``04546d8``, ``ce0a55b``), the ECO ran again
from the routed database. Its setup and hold repair and the antenna margin
step routed clean, and the routing of the repaired nets left one short of
``bank_ret_data\[142\]`` against ``VSS`` on Metal2, at (1849.34, 1341.76)
to (1849.54, 1342.05) um::

   [INFO FLW-1027] eco route: round 1, 1 violations; 1 nets routed again (within 0 um): bank_ret_data\[142\]
   [INFO FLW-1027] eco route: round 2, 2 violations; 31 nets routed again (within 3.0 um): bank_ret_data\[142\], ...

The second round (31 nets within 3 um) ended its 20 passes with 3
violations, and the third (147 nets within 8 um) stood at 68 after three
passes when it was stopped. The short lies where the 10 um TopMetal1 ``VSS``
strap at x 1843.56 to 1853.56 um, one of the band's straps that the flow
after release 1.3 moved to the east column's offset, drops its via stack to
the Metal1 rail at y 1341.68 to 1342.12 um.

The short's cause
=================

Each trial below ran the top's ECO again from the same routed database
(``make top-gds TOP_CPUS=0-7``, stage keys kept everything up to routing),
so every trial's first session and its first detailed routing are the same.

#. ``bceaed0`` legalized the named net's cells within a row of the violation
   outside the stack's rows behind a placement blockage before each round.
   The first round moved ``partition_diode_480``, ``u_rob/hold19315`` and
   ``u_rob/hold19238`` by up to 15.8 um, and the router still ended with the
   same short at the same place. The second round moved 13 more cells and
   routed 56 nets again. It started at 3,150 violations and stood at 12 when
   it was stopped.
#. The pins of ``bank_ret_data\[142\]`` were found unchanged by the ECO's
   repair, so the router itself had torn up its wire. A session that stopped
   after the ECO's first routing wrote its database. Its Metal2 and Metal4
   wires that cross the ``VSS`` rail at y 1341.68 um were listed between x 1825
   and 1875 um, against those of the routed database. The Metal4 track at
   x 1842.14 um, just west of the stack, on which ``bank_ret_data\[142\]`` had
   crossed, now held ``u_rob/net14950``, the output net of ``u_rob/place14948``,
   which the ECO's setup repair had sized up. The new route of
   ``bank_ret_data\[142\]`` crossed at x 1849.44 um, under the stack. Nearly
   every Metal4 track and about half the Metal2 tracks crossing that rail within
   25 um of the stack carry a wire, most of them ``bank_ret_data`` bits on
   their way into the reorder buffer.
#. ``caf1d2f`` routed again, with the named net, the session's own nets with a
   wire within 12 um of the violation (``u_rob/net14949`` and
   ``u_rob/net14950``). After 20 passes two shorts of ``bank_ret_data\[142\]``
   against the same stack were left (Metal2 at x 1849.44 um, Metal3 at
   x 1846.56 um).
#. ``693f84c`` put the named net's wire from before the session back and
   routed only the session's nets again. The router tore it up again and left
   the same short. The second round (29 nets within 3 um) stood at 46
   violations when it was stopped.
#. A trial with ``TOP_ECO_SETUP_MARGIN=0.25`` given to make, so that the
   setup repair sized nothing, left a different short in its first routing,
   ``u_rob/net18745`` against ``VDD`` on Metal3 at (1963.58, 1307.78) um,
   the net of a new hold cell. It was stopped at 6 violations in its first
   round to free its cores.
#. A trial that also routed again every net with a wire across the
   violation's height within 15 um of it (52 nets in the first round, 66 in
   the second) ended each round with one violation. It was not committed.
#. ``8b87418`` removed the stack that the violation touches, with its Metal5
   pad and TopVia1 array, before the first round. The router still reported
   the same two shorts against the removed stack: it reads the supply shapes
   once a session. A stack that has to go is therefore listed in
   ``flow/top/eco_stacks.txt``, and ``eco.tcl`` removes it before its first
   routing (``18ae790``).

The ECO that ended clean
========================

At ``18ae790`` the ECO removed that one stack before its first routing::

   [INFO FLW-1050] eco: VSS rail at y 1341.90, stack at x 1843.70 to 1853.42 (6 shapes) removed

Every routing of the ECO then ended with no violation, and ``eco_route``
routed nothing again. The sessions, in order:

.. list-table::
   :header-rows: 1

   * - Session
     - Slack before (ns)
     - Cells
     - Nets routed again
   * - ``shift`` setup, slow
     - setup +20.024
     - 33 sized up
     - 67
   * - func, flow SDC, both corners
     - setup +0.29, hold 0.00
     - 1 clock leaf buffer, 61 hold buffers, 1 sized up
     - 126
   * - ``func`` hold, fast
     - hold +0.015
     - 3 hold buffers
     - 6
   * - ``shift`` hold, fast
     - hold +0.080
     - none
     - none

The antenna margin step put two diodes at cell inputs in the first session
and none after. The final stage's own timing (``build/jmem/final_*.rpt``)
gave func setup +0.442 ns slow and hold +0.080 ns fast, and shift setup
+14.046 ns slow (the scan enable) and +20.055 ns fast.

For comparison, the routed database without any ECO (``make top-gds
TOP_FINAL_FROM=route`` in a second clone) gave func setup +0.277 ns slow and
hold +0.003 ns fast in the same report.

Sign-off and own checks of the top
==================================

``signoff run signoff/jmem.toml --record --out build/signoff/jmem`` on that
layout: ``SIGNOFF FAIL jmem (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, faults, record``, record written. The DRC deck took 3,111 s, beside the flat antenna deck.

Every check passed but ``rtl``::

   FAIL  rtl          4 of 6 items passed, 1273 s
           fail outputs: 1 of 241 outputs differ from the RTL: s_axil_awready
           fail registers: 99 of 3805 registers' next states differ from the RTL: u_seq.lowest, u_axil.aw_addr[0], ...
           note: 39 registers of the RTL have no partner: u_seq.lowest[30], ...
           note: 32 registers of the final netlist have no partner: u_seq.lowest[0], ...

The check had not run on the present RTL before (CI runs the bench,
coverage and mutants only). The synthesized netlist holds one flop,
``s_axil_wready$_SDFFE_PP0P_``, whose output drives ``s_axil_awready`` and,
through a buffer, ``s_axil_wready``: the two readies are set and cleared
together, and synthesis merged them. The open points are that output, the
registers whose next state reads it (``aw_addr``, ``aw_seen``) and the
sequencer's registers downstream of ``u_seq.lowest``, whose 32 bits found no
partner on either side; why ``lowest`` did not pair was not found. The same
failure, with the same counts, came from the routed database without any ECO,
so the ECO does not cause it. The bench passes on the final netlist
(``gatesim``, 18 of 18). It stands in ``signoff/pending``.

.. list-table:: Top sign-off figures (ns unless stated)
   :header-rows: 1

   * - Figure
     - This layout
   * - func setup, slow / typ / fast
     - +0.442 / +2.074 / +2.713
   * - hold, slow / typ / fast (func and shift)
     - +0.233 / +0.150 / +0.080
   * - shift setup, slow / typ / fast
     - +14.046 / +17.854 / +20.055
   * - clock latency, skew, port skew
     - 3.551, 0.592, 0.379
   * - clock slew (ps)
     - 116.5
   * - workload power (mW), drop (mV)
     - 207.60, 3.67 (0.31%)
   * - placed cells, cell area (um2), utilization
     - 32,042, 529,270, 88.09%
   * - timed endpoints
     - 22,403
   * - DRC, router violations
     - 0, 0

The worst shift setup path at the slow corner is the scan enable's.

Own checks on this layout, run in the clone after the sign-off's parasitics
and drop files were written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan-top``
     - SCAN PASS, 10 chains
   * - ``make check-xprop-final``, ``check-xprop``
     - XPROP PASS on the final and the synthesized netlists
   * - ``make check-floorplan-top``
     - 16 passed, 0 failed
   * - ``make check-antenna-flat``
     - PASS, 0 markers (deck 1,862 s)
   * - ``make check-flat-timing`` (flow's Liberty)
     - 0 failures: func setup +0.442 slow, hold +0.073 fast; shift setup +14.155 slow and +20.147 fast, hold +0.076 fast
   * - ``make check-flat-timing-kit``
     - 0 failures: func setup +0.257 slow, hold +0.028 fast; shift setup +14.027 and +20.057, hold +0.030 fast
   * - ``make check-clock-tree``
     - 0 failures: insertion 3.738 ns slow and 1.723 ns fast, skew 0.645 and 0.316 ns (limits 5.1 and 0.7)
   * - ``make check-em``
     - partition 0 failures; top fails: 4 of 363,372 lines of the ``VDD`` solver's currents not judged
   * - ``make report-power``
     - top and partition drops pass (at 1.25 times: top 4.54 mV ``VDD`` and 4.59 mV ``VSS``, at most 4.94 mV with the partition added, limit 24 mV); fails on the same four unjudged ``VDD`` lines as ``check-em``

The four unjudged lines are ``Via4`` currents of 1.3 to 3.9 uA at two rail
via stacks of 5.2 um just east of the east list macro (x 3171.56 to
3176.36 um, y 1285.2 and 1330.56 um). Their Metal5 pad joins the macro grid's
Metal5 strap through the 0.03 um shape that the grid step adds to close the
gap (``FLW-984``), and the solver puts the Metal5 node on the strap, which
the via does not touch, so the check finds no via for the line. The check
was not changed. The worst judged ratios of the top are 0.362 (``VDD``
Metal1) and 0.281 (``VSS`` Metal1) against 0.7.
