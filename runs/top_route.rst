=======================================
Top clock tree and routing: jmem, first
=======================================

Stages are the keyed targets of ``flow/top/top.mk`` (``make top-cts``,
``top-grt``, ``top-route``, ``top-eco``, ``top-final``, ``top-gds``) on 8
threads, on the partition's clock-tree views (``build/jmem_bank/views_cts``);
the ECO and final timing read the partition's routed views. The placed
database is that of ``make top-place`` on the RTL of ``dc05231`` (slow setup
+0.077 ns at placement). The probes and the first detailed route below ran
before 2026-12-23; the stages from placement to global route were rebuilt on a
clean build folder on 2026-12-23 and gave the same figures (``make top-grt``,
place 153 s, tree 72 s, global route 271 s).

Routability
===========

Global routing on the placed database overflowed in the horizontal layers at
the band centre (x 1,600 to 2,000 um, the whole band height). A count of the
nets whose pins straddle the line x = 1,770 um on the placed database found
1,194 of them:

.. list-table::
   :header-rows: 1

   * - Nets across x = 1,770 um
     - Count
   * - partition return bits (``bank_ret_data``)
     - 399
   * - reorder buffer, internal
     - 388
   * - buffered nets from repair
     - 191
   * - record data to the partitions (``rin_data``)
     - 111
   * - others
     - 105

Each return bit fans out to the multiplexers of all eight reorder-buffer
entries, and the mirrored partitions put the two copies of a bit on opposite
sides of the centre, so at least the far side's two returns of every bit cross
it. Only Metal3 and Metal5 run across the band (855 tracks each in 359 um), and
the flow's reserve of 0.3 left about 1,200 of them for these nets and the
reorder buffer's own wiring. Global-route probes on the placed database, ten
congestion rounds each (scratch, ``build/flow_top_scratch/grt``):

.. list-table::
   :header-rows: 1

   * - Layer reserve (Metal2, 3, 4, 5, TopMetal1)
     - Metal1
     - Overflow
   * - 0.3 on every layer
     - no
     - 3,706
   * - 0.65, 0.5, 0.15, 0.15, 0.15 (closing help, at size)
     - no
     - 5,297
   * - 0.3, 0.2, 0.15, 0.15, 0.15
     - no
     - 88
   * - same, placement density 0.5 instead of 0.65
     - no
     - 81
   * - 0.3, 0.2, 0.15, 0.15, 0.15
     - 0.5
     - 48
   * - 0.3, 0.15, 0.15, 0.1, 0.15
     - no
     - 0

A lower placement density spreads the reorder buffer but lengthens the same
crossing wires, and gained nothing. The reserve on the horizontal layers is
what sets the overflow.

The tree, 509 hold buffers and 6,975 antenna diodes brought the overflow back.
Hold and input buffers that legalization pushed into the west channel above
the band overflowed it by 391, since that channel is reachable only through its
30 um width; it takes a hard blockage from the tree on. At the centre, the
tree builder's double spacing on 71 clock nets, which the router itself dropped
after thirty rounds, is taken off before routing, and Metal1 joins as a third
horizontal layer at 0.5. A trial that buffered each partition output once at
its pin (736 buffers, one diode each) came out worse (about 100 after ten
rounds) than diodes beside all 6,975 gates (24 after ten rounds), so the
diodes stand beside the gates. ``make top-grt`` then reached zero::

   Metal1          133080          7336            5.51%             0 /  0 /  0
   Metal2          293652         75399           25.68%             0 /  0 /  0
   Metal3          461779        150508           32.59%             0 /  0 /  0
   Metal4          298302         47254           15.84%             0 /  0 /  0
   Metal5          497727        144121           28.96%             0 /  0 /  0
   TopMetal1          28924           641            2.22%             0 /  0 /  0
   Total          1713464        425259           24.82%             0 /  0 /  0

Antenna repair at global route found 98 violations and ended at 0 after four
rounds. At global-route parasitics, slow setup was -0.694 ns before repair and
-0.289 ns after (one endpoint, ``u_seq/next_base[2]``), fast hold -0.394 ns
before and -0.151 ns after (``u_xbar/done_id``).

Clock tree
==========

The tree builder serves the top's own flops and clock gates. The four partition
clock pins get a branch of their own, five ``sg13g2_buf_16`` from the port up
the west channel and along the band's centre line, and each list macro joins
the leaf net of most of its capture flops. The builder sees no timing path to
the aclk registers and pads the aclk gate's clock input with 35 buffers; they
are removed and six buffers match the branch to the core registers. Delay
cells then go in front of the top's tree until the partition registers (pin
arrival plus the partition's insertion of 1.983 to 2.769 ns slow and 0.958 to
1.614 ns fast) and the top's registers meet on average at the slow corner. From
``make top-cts``::

   [INFO FLW-0957] cts: 5 delay cells for the top, slow corner partition registers late by 0.686 ns before, 0.012 ns after
   [INFO FLW-0956] cts: slow mean arrival top 3.923 ns, partition registers 3.935 ns
   [INFO FLW-0956] cts: fast mean arrival top 2.192 ns, partition registers 2.264 ns

With both corners in one session, aclk takes the slow corner's latency up to
its gate at the fast corner too, so the flow's SDC for the tree and later
stages (``flow/top/flow_cts.sdc``) leaves hold between clk and aclk to
sign-off.

Detailed routing
================

Decap goes into free rows before the router (610 cells). The first pass of
``make top-route`` left 43,713 violations, most of them shorts on Metal2::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing      706      0   5834      0    229      0    387      0    106      0     13
   Recheck            679      0   3221      0   2589      0   1046      0    692      0      0
   Short              953    111  16662     87   5923     15    763      2   3668      6      5

A density map of the global-route database in 40 um bins showed why. From x =
1,440 to 2,160 um the band holds its cells at about 80% on average and 100%
in some bins, against 42% over the whole band and 15 to 25% on either side of
that stretch. At placement the same stretch was at about 60%. The additions
after placement land in it: the repair and hold buffers of the reorder
buffer and crossbar, and the antenna diodes beside every reorder-buffer gate
that a partition return drives (about 5,700 of the 6,975).

The router worked the violations down anyway, at 15 minutes a pass at first
and 3 minutes a pass from the seventh on (on 2026-12-23, 8 threads on
otherwise idle cores; the same first pass took 44 minutes beside other runs
the day before):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 43,713
     - 25,806
     - 25,975
     - 7,424
     - 3,116
     - 1,876
     - 1,079
     - 810
     - 608
     - 467
     - 257

The next five passes took 8 to 10 minutes each and went 213, 197, 176, 165 and
138. At that rate the last shorts, most of them between signal wires and the
supply rails and vias in the band centre (x 1,600 to 2,000 um, y 1,100 to
1,200 um in the report of pass 10), would have needed hours more, so the run
was stopped after pass 15, at 2 h 44 min, and the stage now stops after six
passes (``TOP_ROUTE_ARGS``). A run with that setting ran from the same global
route database in a scratch work folder beside the full run, on 8 threads, and
its database went into the route stage with the stage's own key.

A placement with two sites of padding on each side of every cell for global
placement was tried alongside (scratch build folder ``build/jmem_pad``). It
brought the stretch down to about 44% at placement and global routing ended
without overflow, but the buffer that repair put on a long reorder-buffer net
(``u_rob/wire17728``) could not be legalized (``DPL-0036``), with one site of
padding in detailed placement and with none. It was not pursued, since the
unpadded route was converging by then.

The capped run (``DETAILED_ROUTE_END_ITERATION=6``, passes 0 to 6) repeated
the full run's counts pass for pass and ended at 1,079 violations
(``build/jmem_b``, 2026-12-23), and went into the route stage with the
stage's own key.

Sign-off of the capped route
============================

Fill, final timing and GDS ran on the capped route (``make top-final top-gds``,
``1e1bbfc``), then the whole sign-off run ``signoff run signoff/jmem.toml``
(2026-12-23, 31 minutes on 8 cores). It ended SIGNOFF FAIL with 21 checks
passed and structure, macros, routing, antenna, drc, lvs, slack, clocks and
electrical failed:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Figure
   * - slack
     - func slow setup -3.817 ns (200 of 8,926 endpoints, TNS -452.9 ns);
       hold -0.402 ns func slow, -0.314 ns func fast, -0.504 ns shift slow
   * - routing
     - 1,027 router violations, 386 shorts to the supply nets
   * - drc
     - 243 (Metal2 to Metal5 spacing and width, TopVia1 width and space)
   * - lvs
     - 62 shorts, 9 wires that touch the partition's Metal2 at its edge
   * - antenna
     - 21 nets over the ratio of 200 (up to 766)
   * - electrical
     - slew up to 5.35 ns, load up to 1,196 fF, fanout 32 at the aclk root
   * - macros
     - the partition's LEF differs from the one the layout was made with
       (obstructions on Metal1 to Metal5)
   * - structure
     - 2 constant and 13 unread ports without a reason
   * - ir
     - passed: 6.12 mV, 0.51% at 205.95 mW (limit 1.1%)

The setup miss is not a logic path. A path from ``u_out/shown`` to
``u_seq/next_base[2]`` has three nets of 0.2 to 0.9 pF, and the router had
taken ``rob_release`` from the band down the centre channel, along the die's
south edge and up again::

   - rob_release ( place12968 A ) ( u_seq/_3298_ C ) ( u_rob/_06158_ Y ) + USE SIGNAL
     + ROUTED Metal2 ( 3358560 13860 ) ( * 1006320 )
     NEW Metal3 ( 1718880 13860 ) ( 3358560 * )
     NEW Metal4 ( 1718880 13860 ) ( * 1125600 )

The partition's abstract obstructs Metal1 to Metal5 only from 0.335 to 1635.36
um in x and 0 to 990.99 um in y, so a strip of 3 to 5 um along two of its edges
is open, and global routing used those strips and the die's margins to go
round the band. Some of those wires touch the partition's own Metal2 at its
edge (the 9 LVS faults). Global routing reached zero overflow only through
these detours.

The other failures had causes of their own:

- The TopVia1 faults lie at the east edge of the list macros, where the macro
  grid's Metal5 straps and a rail's via stack both reach the same TopMetal1
  strap and their TopVia1 arrays overlap on different grids.
- The top was built on the placed partition's abstract, whose obstructions
  start at x = 4.8 um; the routed partition's start at 0.335 um.
- After the clock tree, ``clkbuf_0_aclk`` drove 32 buffers and a delay
  buffer 20 loads, against the fanout limit of 8.
- The flow repairs hold with both corners loaded, and its SDC leaves hold
  between clk and aclk out, since aclk's latency mixes the corners there. The
  shift mode's input holds (0 ns against the mean clock arrival, which the aclk
  registers pass 0.5 ns later) are not in the flow's SDC at all.
- The two constant AXI4-Lite response bits and the 13 unused input bits were
  not listed with a reason.

Second route
============

The fixes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Where
   * - Metal1 to Metal5 obstructed over each partition, from 2 um inside its
       band-facing edge out to the die's edge
     - ``flow/top/global_route.tcl``
   * - the top built on the routed partition's abstract and views from
       synthesis on, and the tree balanced to the routed partition's insertion
       (slow 1.906 to 2.583 ns, fast 0.833 to 1.184 ns, ``make
       bank-final-clock``)
     - ``flow/top/top.mk`` (``TOP_BANK_VIEWS``, ``TOP_BANK_INSERTION``)
   * - rail TopVia1 arrays under a list macro's Metal5 strap removed after the
       grid is built (6 arrays)
     - ``flow/top/pdn_vias.tcl`` (``POST_PDN_TCL``)
   * - loads past eight on a clock net moved behind new buffers (9 to 11
       buffers)
     - ``flow/top/cts.tcl``
   * - hold repaired after routing one mode and one corner a session, on the
       sign-off SDCs (stopped by the router, see below)
     - ``flow/top/eco_hold.tcl``, ``make top-eco``
   * - reasons for the constant and unread ports
     - ``signoff/jmem.toml`` ``[[allow]]``

Without the detours, global routing showed how little horizontal room the
band has. Where a TopMetal1 strap crosses the band, its via stacks down to the
Metal1 rails take Metal3 and Metal5 tracks at every row, and a 7.2 um cell of
the global router there has 27 horizontal tracks against about 38 elsewhere.
The overflow sat on two such straps (x = 1,741 and 1,892 um, the whole band
height). A count of the nets whose pins span those lines gives the demand:

.. list-table:: Nets across x (pins on both sides), by database
   :header-rows: 1

   * - Database
     - x = 1,741 um
     - x = 1,892 um
   * - first route, global route
     - 1,244
     - 1,240
   * - two sites of padding, clock tree
     - 1,365
     - 1,395

Global-route probes, each from the placed or clock-tree database of a scratch
checkout, 30 congestion rounds (2026-12-23):

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 20 20

   * - Band (um)
     - Padding (sites)
     - Output buffers
     - Reserve Metal3, Metal5
     - Partition views
     - Overflow
   * - 359.10
     - 0
     - yes
     - 0.15, 0.1
     - clock tree, strips open
     - 0, then DPL-0036 on 21 repair buffers at the die's edges
   * - 359.10
     - 0
     - yes
     - 0.15, 0.1
     - clock tree
     - 34
   * - 359.10
     - 2
     - yes
     - 0.15, 0.1
     - clock tree
     - 19
   * - 359.10
     - 2
     - yes
     - 0.15, 0.05
     - routed
     - 1,125
   * - 359.10
     - 2
     - yes
     - 0.1, 0
     - routed
     - 16
   * - 359.10
     - 2
     - no
     - 0.1, 0
     - routed
     - 0
   * - 423.36
     - 2
     - yes
     - 0.1, 0
     - routed
     - 0 after 5 rounds
   * - 423.36
     - 2
     - no
     - 0.1, 0
     - routed
     - 0 after 5 rounds

"Output buffers" is one buffer beside each partition output pin that drives
more than one gate (712 of them), so that only that buffer needs an antenna
diode; without them a diode stands beside each of the reorder buffer's gates
(6,975 diodes against 1,924). Padding of two sites a side in global placement
took the band centre from 80 to 100% down to 55 to 90% after global routing,
but spread the reorder buffer and added about 150 crossing nets. At 359.10 um
the band stays at the edge of its capacity, and small changes in placement
moved the overflow from 0 to over a thousand. The band is therefore 423.36 um
(112 rows), with the core at 3,617.28 x 2,411.64 um (1.50:1) and the die at
3,637.44 x 2,434.32 um, and the taps moved with the TopMetal2 straps.
Global routing then needed five congestion rounds, repair found no setup
violation on global-route parasitics, and fast hold needed 6 buffers.

The detailed route of that database (``make top-route``, 8 threads) went:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 41,101
     - 23,647
     - 23,208
     - 7,428
     - 4,821
     - 3,975
     - 3,506
     - 3,308

That is slower than the first route from pass 4 on (3,116 there at pass 4,
1,079 at pass 6). The report of pass 5 puts the violations at the band's
edges next to the partition pins, not at its centre: 3,975 in all, 2,544 of
them on Metal2, in x = 1,500 to 2,000 um at y = 1,000 to 1,100 and 1,300 to
1,400 um, that is within about 70 um of the partition pins on either side.
The output buffers and their diodes stand in those rows, which reach 84 to
102% in 40 um bins after global routing, against 50 to 90% in the band's
centre.

The buffers were therefore taken out again (``a017e3f``), with a diode beside
each gate that a partition output drives (6,975 diodes). Global routing again
needed five rounds and ended without overflow; the rows beside the pins fell to
35 to 70% and the band's centre rose to 60 to 98%. Run beside the other route
on the other cores, the detailed route went:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - With output buffers
     - 41,101
     - 23,647
     - 23,208
     - 7,428
     - 4,821
   * - Without
     - 38,301
     - 20,699
     - 19,680
     - 2,962
     - 940

The run without them stopped after pass 4 as a trial, in 41 minutes, and
became the route stage (``TOP_ROUTE_ARGS``), so that fill, GDS and the whole
sign-off run fit in the day. A full route from the same global route is the
next run: at the first route's rate it would need about ten more passes.

The top's ECO (``make top-eco``, ``flow/top/eco_hold.tcl``) was tried on the
capped first route. Its sessions time one mode at one corner, as sign-off
does: the func fast session found the same worst hold as sign-off (-0.314 ns,
``u_core_reset/u_sync/stage1`` to ``u_axi_reset/u_sync/stage2``), the shift
fast session repaired 128 endpoints with 119 buffers to +0.054 ns, and the func
slow session 30 buffers. Its incremental detailed route then stopped::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1049.58) end=(14.4, 1049.16), layer Metal3 on net s_axil_rdata[31]

on nets that the repair had not touched, with the global route ended before
or after the changed nets' wires were removed. The router reads its own
routing back wrongly there (OpenROAD issues 3385 and 3753 report the same
message). The final stage therefore takes the routed layout as it is
(``TOP_FINAL_FROM = route``), and the hold misses stay open.

Sign-off of the second route
============================

``make top-final top-gds`` then ``signoff run signoff/jmem.toml --record``
(2026-12-23, 36 minutes on 14 cores) on ``a017e3f``: SIGNOFF FAIL with 23
checks passed, among them structure, macros, grid, equiv, crossings, ir (10.83
mV, 0.90% at 206.47 mW) and power; routing, antenna, drc, lvs, slack, clocks
and electrical failed. Every failing item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - func slow setup (ns)
     - -3.817
     - -0.706
   * - worst hold (ns)
     - -0.504
     - -0.126
   * - router violations
     - 1,027
     - 893
   * - DRC (KLayout deck)
     - 243
     - 164
   * - LVS shorts, partition edge faults
     - 62, 9
     - 59, 0
   * - antenna nets
     - 21
     - 35

The project's checks on the same layout (``make check-flat-timing
check-clock-tree FLAT_FROM=signoff``, ``check-em``, ``check-scan``,
``check-xprop-final``, ``check-floorplan-top``): flat func slow setup -0.867
ns; clock insertion 3.719 ns and skew 0.576 ns at the slow corner, 1.737 and
0.327 ns at the fast one (pass); electromigration fails on 13 Metal1 rail
pieces of the top (worst 1.584 of 70% of the DC limit); scan passes on 10
chains at the top and 2 in the partition; the four-state check passes; the
floorplan check fails only on the east strip (267.36 um).
