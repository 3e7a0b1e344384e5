=========================================
Top hold repair and the first clean route
=========================================

The second top route (``a017e3f``, `top_route <top_route.rst>`_) failed
sign-off at func slow setup (-0.706 ns on partition returns into the reorder
buffer) with a route stopped after pass 4. This record covers the runs that
followed on 2026-12-23, each a keyed ``make`` target of ``flow/top/top.mk`` on
8 threads (cores 7 to 14), on the partition's routed views.

Delay cells from hold repair on ideal clocks
============================================

The failing path carried five ``sg13g2_dlygate4sd3_1`` in series, 3.4 ns at
the slow corner (sign-off report ``timing/func/slow_1p08V_125C/setup.rpt``)::

   1.2668 ^ u_bank1/clk (jmem_bank)
   4.2474 ^ u_bank1/ret_tag[0] (jmem_bank)
   5.2150 ^ u_rob/hold17988/X (sg13g2_dlygate4sd3_1)
   ...
   -0.7056   slack (VIOLATED)

The same cells were in the placed database already. The flow's optional
repair after placement (``do-3_6_place_repair_timing``) runs ``repair_timing``
for setup and hold on ideal clocks, and there the partition's view gives its
outputs a clock to output of -0.49 ns at the fast corner (the view's arc taken
at zero clock slew), so every return path looked short::

   [INFO RSZ-0046] Found 1458 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2165 hold buffers.

On the routed layout with propagated clocks, the return path to
``u_rob/g_entry[7].word[97]`` holds +0.893 ns at the fast corner with one of
these cells in it (0.343 ns), so it needs none. 2,145 of the 2,165 cells sat in
the reorder buffer at the band centre, where detailed routing was slowest.

Fix: the top's placement stage ends at ``do-place`` (``TOP_PLACE_STEPS``).
Setup and hold are repaired after the tree, where the clocks are propagated.

Hold on the sign-off SDCs before global routing
===============================================

The ECO that repaired hold one mode and corner a session on the routed layout
stopped in the router (DRT-1010), so the second route signed off with hold
misses between clk and aclk (-0.096 ns) and at the shift mode's AXI4-Lite inputs
(-0.121 ns). A new stage (``make top-hold``, ``flow/top/hold.tcl``) repairs
these on the clock-tree database, one mode and one corner a session with the
sign-off SDC and placement parasitics, to a margin of 0.1 ns. With only one
corner loaded, a delay cell could break setup at the other corner unseen, so a
session repairs only what the tree's repair on both corners leaves out (clk
to aclk and back in ``func``, paths from the input ports in ``shift``). A first
trial without that restriction put 424 cells in at func fast on paths that the
tree's repair had left at +0.05 ns, and func slow setup fell to -0.437 ns on
``u_seq/next_base`` through three of them. With it::

   [INFO FLW-0979] hold: jmem_func fast after, setup 1.911 ns, hold 0.100 ns, 114 cells new
   [INFO FLW-0978] hold: jmem_shift fast before, setup 20.821 ns, hold -0.439 ns
   [INFO FLW-0979] hold: jmem_shift fast after, setup 20.821 ns, hold 0.102 ns, 156 cells new
   [INFO FLW-0978] hold: jmem_func slow before, setup 0.149 ns, hold 0.741 ns

Hold repair after global routing
================================

With the cells above gone, the repair after global routing (both corners,
global-route parasitics) found 1,497 endpoints at up to -0.244 ns on return
paths into the reorder buffer and put in about 1,700 cells. The estimates were
compared with extraction on the routed second top, on one return path at the
fast corner:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Partition clock pin (ns)
     - Reorder-buffer register clock (ns)
     - Difference (ns)
   * - placement estimate
     - 0.914
     - 2.237
     - 1.323
   * - global-route estimate
     - 0.694
     - 2.139
     - 1.445
   * - extraction (routed, sign-off SDC)
     - 0.501
     - 1.618
     - 1.117

The estimates put the platform's resistance on the trunk's long wires
(``wire19774``: 0.616 ns estimated, 0.228 ns extracted), so the top's registers
read about 0.33 ns later against the partition pins than they are. The repair
after global routing keeps a hold margin of -0.25 ns (``global_route.tcl``),
and sign-off judges the rest on extracted parasitics.

The same runs set ``CAP_MARGIN`` 40 and ``SLEW_MARGIN`` 30, since the write-data
nets to the four partitions had come out of routing at up to 449 fF (limit 300)
where the global-route estimate read 273 fF.

Global and detailed routing
===========================

From ``make top-grt`` (place 236 s, tree 99 s, hold 41 s, global route 133 s)::

   Metal1          157117         15350            9.77%             0 /  0 /  0
   Metal2          353398         88639           25.08%             0 /  0 /  0
   Metal3          592604        177330           29.92%             0 /  0 /  0
   Metal4          357806         44504           12.44%             0 /  0 /  0
   Metal5          675872        133150           19.70%             0 /  0 /  0
   TopMetal1          36836            93            0.25%             0 /  0 /  0
   Total          2173633        459066           21.12%             0 /  0 /  0

Setup after the repair there was +0.490 ns on the estimate. The detailed route
then ran without a pass limit (``make top-route``, 2,726 s in all, 2,448 s in the
router), and one round of antenna repair followed:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 12
     - 20
     - 28
   * - Violations
     - 34,781
     - 16,950
     - 15,951
     - 1,612
     - 238
     - 91
     - 52
     - 3
     - 1
     - 0

The antenna round reopened 930 violations, and the router closed them in four
passes. The second route, with the 2,165 cells, had 38,301 after pass 0 and
940 after pass 4.

Sign-off of the clean route
===========================

``make top-final top-gds`` (final from the route), then ``signoff run
signoff/jmem.toml -j 7 --record``: SIGNOFF FAIL. Routing, antenna and LVS are
clean and every hold check passes. What fails:

.. list-table::
   :header-rows: 1

   * - Item
     - Second route (``a017e3f``)
     - Clean route
   * - func slow setup
     - -0.706 ns, TNS -25.04
     - -0.220 ns, TNS -3.102 (17 endpoints)
   * - hold, worst
     - -0.126 ns
     - +0.047 ns (passes)
   * - router violations, DRC, LVS, antenna
     - 893, 164, 59 shorts, 35 nets
     - 0, 1 (M5.b), clean, 0
   * - clock slew at the typical corner
     - 278.68 ps
     - 192.07 ps at ``u_regs/blk_time[3]``, 2 of 3,815 pins
   * - electrical slew and load
     - 39 and 40 pins
     - pass
   * - IR drop
     - 0.90%
     - 0.87% (10.44 mV at 206.06 mW)

The setup miss is aclk to clk, from ``u_axil/cmd_addr[1]`` through the
register-write decode into ``u_regs/slot_mask[14]``. The aclk register
launches at 3.671 ns and the capture register is clocked at 2.905 ns, and the
decode's high-fanout nets are driven by two-strength gates (1.90 ns on one
``sg13g2_nor2_2``). The global route's estimate had this path above +0.49 ns.
The clock-slew pins are registers that the tree left on a branch net beside
its leaf buffers, about 700 um from the branch buffer.

ECO on the clean route
======================

``make top-eco`` resized three decode gates and read setup +0.032 ns on its
own extraction (from -0.369 ns), but its detailed route stopped again with
DRT-1010, this time on output nets at the east edge::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3636.48, 1108.8) end=(3564, 1109.22), layer Metal3 on net nbr_data[46]

The wire in the routed database is orthogonal. It ends in an extended point
at the port, and the incremental router reads the path's start and that point
as one segment. Routing the port nets' wires again moved the error to wires at
the list macros' pins. Routing every wire with an extended point again (2,121
nets) left 396,315 violations after the first pass (72,649 of them Metal2
minimum area), and that run was stopped. Neither trial is kept in
``flow/top/eco.tcl``, which keeps the platform's wire RC (repair needs it for
buffering) and reroutes the nets of moved or resized cells. The ECO is not used for the final
layout (``TOP_FINAL_FROM = route``).

Branch-clock registers and the setup margin
===========================================

Two changes on ``9e8679a``, both from the sign-off of the clean route:

- ``flow/top/cts.tcl`` gives every register that the tree left on a net that
  also drives the next level's clock buffers a ``sg13g2_buf_4`` of its own
  beside it (three registers, FLW-0981). One of them, ``u_regs/blk_time[3]``,
  stood about 700 um from its net's driver and read 192.07 ps of clock slew at
  the typical corner.
- ``flow/top/global_route.tcl`` sets ``SETUP_SLACK_MARGIN`` to 0.7 ns for the
  repair after global routing, the amount by which extraction read the
  register-write decode worse than the estimate.

``make top-gds`` rebuilt both levels from a clean ``build/`` on 2026-12-24
(partition: route 575 s, ECO 825 s; top: place 177 s, tree 82 s, hold 32 s,
global route 91 s, detailed route 3,128 s, final 121 s). Global routing ended
without overflow, and its repair stopped at +0.617 ns on the estimate with 11
endpoints short of the 0.7 ns margin. The detailed router reached 0 violations,
and both antenna rounds routed clean.

``signoff run signoff/jmem_bank.toml`` on the rebuilt partition: SIGNOFF
PASS with the same figures as ``50b9d45`` (setup +0.028651 ns, hold +0.051173
ns, 43.987 mW).

``signoff run signoff/jmem.toml -j 14 --record`` on the top (DRC 2,637 s of
the run):

.. list-table::
   :header-rows: 1

   * - Item
     - Clean route (``a247aee``)
     - ``9e8679a``
   * - func slow setup
     - -0.220 ns, TNS -3.102 (17 endpoints)
     - -0.086 ns, TNS -0.086 (1 endpoint)
   * - hold, worst (fast corner)
     - +0.047 ns
     - +0.044 ns
   * - clock slew, worst
     - 192.07 ps (2 pins over 150 ps)
     - 77.83 ps (passes)
   * - clock latency, skew, port skew
     - 3.495, 0.486, 0.288 ns
     - 3.489, 0.497, 0.298 ns
   * - router violations, DRC, LVS, antenna
     - 0, 1 (M5.b), clean, 0
     - 0, 1 (the same M5.b marker), clean, 0
   * - IR drop
     - 0.87% (10.44 mV at 206.06 mW)
     - 0.88% (10.56 mV at 206.12 mW)
   * - placed cells, cell area
     - 35,489, 533,700 um2
     - 35,514, 533,909 um2

The verdict was SIGNOFF FAIL only because the two clock-slew rows of
``signoff/pending`` no longer failed; they are removed. The aclk to clk
decode now meets. The one setup miss is a sequencer path::

   Startpoint: u_seq/lowest[2]$_SDFFE_PP0P_ (clk)
   Endpoint: u_seq/next_base[2]$_DFFE_PP_ (clk)
      3.426   clock network delay (propagated), launch
      1.034   u_seq/_3336_/Y (sg13g2_nor2_1)
      0.690   u_seq/place13107/X (sg13g2_buf_1)
     11.260   data arrival time
      3.038   clock network delay (propagated), capture
      0.245   clock reconvergence pessimism
     -0.086   slack (VIOLATED)

On ``build/jmem/grt.odb`` with the global route's parasitics
(``estimate_parasitics -global_routing``, ``constraints/jmem_func.sdc``, slow
corner), the same endpoint read +0.90 ns, on a path from
``u_seq/remaining[3]`` with the capture clock at 3.84 ns against 3.04 ns
after extraction. The estimate was thus 0.99 ns optimistic on this endpoint,
more than the 0.7 ns margin.

Own checks (``make -k own-checks FLAT_FROM=signoff``): flat timing func slow
-0.251 ns (TNS -1.949, five sequencer endpoints), hold +0.153 and +0.013 ns;
clock tree insertion 3.781 and 1.768 ns, skew 0.603 and 0.355 ns (passes);
scan 10 chains at the top and 2 in the partition pass; four-state checks pass;
EM fails on the same Metal1 rail pieces (VDD worst 1.344, VSS 1.212); the
floorplan check fails on the east strip alone.

The EM failures were traced in the sign-off run's ``ir/VDD.current.csv``:
0.331 mA flows along the band's top VDD rail (y 1421.28) from the via stack
under the band's TopMetal1 strap at x 39.84 to the stack under the northwest
partition grid's strap at x 26.16, which reaches 8 um past the partition's
edge; the two stacks stand 3.96 um apart. ``flow/top/pdn.tcl`` gives five such
pairs (VDD at y 1421.28, 1224.72 and 1013.04, VSS at 1425.06 and 1009.26).

A setup margin of 1.1 ns
========================

A trial on ``9e8679a`` with ``SETUP_SLACK_MARGIN`` at 1.1 ns after global
routing (in a separate worktree, ``make top-gds`` from the tree stage on):
the repair found 83 endpoints under the margin, resized 53 cells, inserted 14
buffers and stopped at +0.708 ns on the estimate with 32 endpoints short
(RSZ-0062), the sequencer's ``u_seq/next_base[4]`` the worst for most of its
iterations. After routing (0 violations, 3,373 s), the flow's final timing
read func slow -0.128 ns (TNS -0.255, three endpoints, ``u_rob/head[3]`` to
``u_seq/lowest[24]`` and ``u_seq/remaining[25]``), no better than with 0.7 ns.
The repair's moves are spent on these paths at the estimate.

On the ``9e8679a`` route with the sign-off SDC and the slow SPEF, the 148
registers ``u_seq/lowest*``, ``u_seq/remaining*`` and ``u_seq/next_base*``
both launch and capture the worst paths: ``lowest`` to ``next_base`` at
-0.09 ns, and ``u_rob/head[3]`` through the reorder buffer's head decode and
about 1,000 um of wire to ``lowest`` and ``remaining`` at 0.00 ns, with ten
more endpoints under +0.15 ns. A clock skew on the group cannot help, since
the same registers launch the paths. Closing them needs the sequencer's
next-base search shortened in the RTL or its cells kept beside the reorder
buffer's head; neither is in this run.

Rail via stacks, the Metal5 gap, and the route of d89a275
=========================================================

Two grid changes in ``flow/top/pdn_vias.tcl``, from the runs above:

- Of two rail via stacks on one Metal1 rail closer than 20 um, the eastern one
  goes with its Metal5 pad and TopVia1 array (FLW-0982, five stacks: VDD at
  y 1421.28, 1224.72 and 1013.04, VSS at 1425.06 and 1009.26).
- The KLayout deck's M5.b marker was a 0.05 um gap between a VSS rail stack's
  Metal5 pad (x 3106.255 to 3111.465, y 1265.99 to 1266.61) and the list-macro
  grid's VSS strap above it (from y 1266.66); the pad's TopVia1 array had gone
  in the earlier block, so that stack did not reach TopMetal1 either. The gap
  is filled with Metal5 (FLW-0984, one gap).

With the setup margin at 1.1 ns, ``make top-gds`` from the floorplan on
(place 238 s, tree 107 s, hold 39 s, global route 121 s, detailed route
3,764 s, final 158 s): no overflow; the repair after global routing stopped
at +0.718 ns on the estimate with 31 endpoints short; the router ended at 0
violations. The flow's final timing read func slow -0.016 ns (TNS -0.030).

``signoff run signoff/jmem.toml -j 14 --record`` (DRC 2,629 s of the run):

.. list-table::
   :header-rows: 1

   * - Item
     - ``9e8679a``
     - ``d89a275``
   * - func slow setup
     - -0.086 ns, TNS -0.086 (1 endpoint)
     - -0.016 ns, TNS -0.030 (2 endpoints)
   * - hold, worst (fast corner)
     - +0.044 ns
     - +0.050 ns
   * - clock slew, latency, skew, port skew
     - 77.83 ps, 3.489, 0.497, 0.298 ns
     - 77.82 ps, 3.523, 0.507, 0.300 ns
   * - router violations, DRC, LVS, antenna
     - 0, 1 (M5.b), clean, 0
     - 0, 0, clean, 0
   * - grid, IR drop
     - pass, 0.88% (10.56 mV at 206.12 mW)
     - pass, 0.89% (10.73 mV at 206.06 mW)
   * - placed cells, cell area
     - 35,514, 533,909 um2
     - 35,517, 534,119 um2

The verdict was SIGNOFF FAIL only because the M5.b row of ``signoff/pending``
no longer failed; it is removed, and the one open item is setup: two
endpoints from ``u_rob/head[3]``, to ``u_seq/lowest[24]`` (-0.016 ns) and
``u_seq/remaining[25]`` (-0.014 ns).

Own checks (``make -k own-checks FLAT_FROM=signoff``): flat timing func slow
-0.221 ns (TNS -1.533, the same ``u_rob/head[3]`` paths), hold +0.144 and
+0.014 ns; clock tree insertion 3.745 and 1.753 ns, skew 0.542 and 0.329 ns
(passes); scan and four-state checks pass; the floorplan check fails on the
east strip alone. EM: VDD passes on every layer (Metal1 worst 0.579 of 70% of
the limit, at (42.00, 1013.04)); VSS fails on 18 Metal1 rail pieces, worst
1.120 (0.345 mA on 0.44 um at (21.15, 1009.26)). That rail, the band's bottom
VSS rail, joins the stack under the west channel's VSS strap (x 13.04 to
23.04) and a band strap's stack about 55 um east, beyond the 20 um of the
rule, and carries the current between the two grids there.
