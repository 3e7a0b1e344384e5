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
