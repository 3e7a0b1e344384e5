===============================================
Clock gates for each channel, and the top on it
===============================================

The partition of ``1a9634c`` failed sign-off on its clock slew at the
typical corner, and the ECO trial of ``0efeacf`` still left two pins at
237.46 ps against 150 ps (``runs/bank_outline.rst``). This record covers the
change to the partition's clock tree that closed it (``f34f0fd``), the
partition's sign-off on it, and the top built on its views.

Cause
=====

The three clock gates of ``u_port`` (capture, entry 0, entry 1) sit at the
inner end of the logic region, at x 800 um. Their registers lie in the logic
region and in both interface channels. A scratch OpenROAD session on the
routed partition of ``0efeacf`` listed the sinks of each gate by region:

.. list-table:: Sinks of the port's clock gates (``0efeacf``)
   :header-rows: 1

   * - Gate
     - logic region
     - lower channel
     - upper channel
   * - ``u_port/u_capture_gate/u_icg``
     - 99
     - 82
     - 79
   * - ``u_port/u_entry0_gate/u_icg``
     - 126
     - 78
     - 56
   * - ``u_port/u_entry1_gate/u_icg``
     - 127
     - 77
     - 56

The tree builder clusters a gate's sinks by distance alone. Five of its nets
below these gates had sinks in both channels, 450 um apart in y with two
macros between them, so their wires ran out of one channel, up the logic
region's edge and into the other. ``clknet_4_5_0_u_port/entry1_clk`` (driver
at 580, 270 um in the lower channel, loads up to y 735 um) gave the 237.46 ps.
The other 13 clock gates of the partition feed the logic region only.

Change
======

``flow/bank/cts_pre.tcl`` runs ahead of the tree builder (``PRE_CTS_TCL``).
It finds the channels as the gaps wider than 20 um between the macros of the
column, and for each clock gate with sinks in more than one region it adds a
copy of the gate for each region other than its own, with the same inputs, at
the middle of that region's sinks, and moves those sinks to the copy's
output. Six copies were added (two channels for each of the three gates)::

   [INFO FLW-0972] cts_pre: u_port/u_capture_gate/u_icg_channel0 drives 82 sinks of u_port/capture_clk in channel0
   [INFO FLW-0972] cts_pre: u_port/u_capture_gate/u_icg_channel1 drives 79 sinks of u_port/capture_clk in channel1
   [INFO FLW-0973] cts_pre: 6 clock gates added

In the same kind of scratch session on the routed partition of ``f34f0fd``,
no clock net had sinks in both channels. Four nets of the ungated tree, which
feeds the gates' clock inputs, join the logic region to one channel. The
widest gated net inside a channel (``clknet_4_11_0_u_port/capture_clk_channel0``)
spans 168 um in x and y together.

Partition
=========

``taskset -c 0-5 make bank-gds bank-views-final FLOW_CORES=6`` on
``f34f0fd`` kept synthesis, floorplan and placement and ran the tree (51 s),
global route (239 s, no overflow), detailed route (850 s, 0 violations) and
the ECO (1,463 s). The ECO added no clock buffer for early capture registers,
since none was more than 0.65 ns ahead. The flow's final timing read func slow
setup +0.100 ns and fast hold +0.078 ns.

``signoff run signoff/jmem_bank.toml --record`` passed::

   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS jmem_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The first whole run on this layout had failed only on the pending row, which
no longer had a failure under it, and on the record of the old layout's wire
length (1.206e+06 um against 1.1796e+06).

.. list-table:: Partition sign-off, ``f34f0fd`` against ``1a9634c``
   :header-rows: 1

   * - Figure
     - ``1a9634c``
     - ``f34f0fd``
   * - setup func slow, typ, fast (ns)
     - +0.004, +0.556, +0.873
     - +0.100, +0.615, +0.912
   * - hold func slow, typ, fast (ns)
     - +0.075, +0.037, +0.005
     - +0.247, +0.143, +0.078
   * - setup shift slow, typ, fast (ns)
     - +21.728, +22.553, +22.991
     - +21.673, +22.523, +23.007
   * - clock latency, skew, port skew (ns)
     - 2.039, 0.442, 0.224
     - 1.886, 0.339, 0.177
   * - clock slew at typ
     - 267.8 ps on 4 pins, fails
     - 64.9 ps, passes
   * - IR drop at the workload power
     - 1.12 mV (0.094%) at 43.36 mW
     - 1.05 mV (0.087%) at 43.49 mW
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - cell area, utilization
     - 317,672 um2, 57.08%
     - 316,515 um2, 57.00%
   * - wire length
     - 1.1796e+06 um
     - 1.206e+06 um

``signoff run signoff/jmem_bank.toml --release`` on the same partition, with
its own output folder, passed too (29 passed, the record compared against the
row just written)::

   SIGNOFF PASS jmem_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top was not run with ``--release``.

``make bank-final-clock`` read the routed tree on extracted parasitics:
flops 1.623 to 2.150 ns slow and 0.702 to 0.919 ns fast, macro clock pins
1.761 to 2.012 and 0.777 to 0.870 ns, spread 0.526 and 0.218 ns (0.658 and
0.349 ns on ``1a9634c``). These are the top's ``TOP_BANK_INSERTION``.

Top
===

``make top-gds`` (8 threads, cores 7 to 14) on ``be69fbb`` built the top on
the views of the ``f34f0fd`` partition, with the tree balanced to its new
insertion. Global routing ended without overflow, and detailed routing took
3,302 s and ended without violations. The flow's final timing read func slow
setup +0.342 ns and hold +0.145 ns slow and +0.012 ns fast, and shift hold
+0.012 ns fast.

The first whole run of ``signoff run signoff/jmem.toml --record`` passed every
check but ``levels``, whose own item now passed (the partition's report says
PASS) while the pending row for it no longer had a failure under it. The row
was removed and the whole run repeated on the same layout, with the same
figures::

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS jmem: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top sign-off, ``be69fbb`` against ``6d11f4b``
   :header-rows: 1

   * - Figure
     - ``6d11f4b``
     - ``be69fbb``
   * - setup func slow, typ, fast (ns)
     - +0.550, +2.119, +2.831
     - +0.342, +2.114, +2.769
   * - hold func slow, typ, fast (ns)
     - +0.214, +0.107, +0.042
     - +0.145, +0.071, +0.012
   * - setup shift slow, typ, fast (ns)
     - +19.997, +21.380, +22.157
     - +19.977, +21.464, +22.299
   * - clock latency, skew, port skew (ns), slew
     - 3.493, 0.544, 0.353, 142.4 ps
     - 3.113, 0.404, 0.216, 115.5 ps
   * - IR drop at the workload power
     - 9.77 mV (0.81%) at 203.8 mW
     - 9.91 mV (0.83%) at 204.4 mW
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - placed cells, cell area, utilization
     - 35,911, 536,315 um2, 88.2%
     - 35,536, 536,716 um2, 88.2%

The worst hold at the fast corner, +0.012 ns, is inside the top, from
``u_rec_in/rin_data[89]`` into the scan input of
``u_rob/g_entry[3].word[110]``. The clock slew of the top fell to 115.5 ps
(``u_rob/g_entry[3].word[163]``). On the top of ``6d11f4b`` the 142.4 ps came
from the reorder buffer's gated trees: each entry's gate stands with the
others near (1,950, 1,180) um, its registers spread over about 700 um of the
band, and a tree net there (``clknet_5_10_0_u_rob/g_entry[1].data_clk``) ran
from a ``sg13g2_buf_16`` at (1,991, 1,188) um to loads 390 to 545 um west
(the top's tree builder runs with ``CTS_BUF_DISTANCE`` = 200). Nothing in the
top's tree changed for this run; the lower figure follows the new placement.

Own checks
==========

On the same layouts: ``make -k check-scan check-xprop check-xprop-final
check-floorplan-top check-floorplan-bank``, then ``make -k check-flat-timing
check-clock-tree FLAT_FROM=signoff`` and ``make check-em``, the last two on a
copy of the first top sign-off run's outputs, taken before the second run
emptied its folder (same layout, netlist, SPEF and current files).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - partition 2 chains and top 10 chains pass
   * - four-state
     - pass on the synthesized and final netlists
   * - top floorplan
     - 16 of 16 rules pass; partition utilization 57.00% of its core
   * - partition floorplan
     - 10 of 10 rules pass on the placed partition
   * - clock tree, flat
     - insertion 3.380 ns slow and 1.520 ns fast, skew 0.522 and 0.232 ns, passes
   * - flat timing
     - func slow setup +0.111 ns, hold +0.145 ns; fast setup +2.728 ns, hold
       +0.012 ns; shift setup +19.937 and +22.126 ns; passes
   * - electromigration
     - both levels pass with every line judged; partition worst 0.320 (VSS
       Metal1), top worst 0.932 (VDD Metal1 rail at 1,850.36, 1,118.88 um)

The flat timing check now reads the standard cells from the flow's Liberty,
as sign-off does (``97e1540``). On the kit's later revision it fails at
-0.025 ns setup and -0.016 ns hold (``checks/README.rst``). The EM check now
matches a via line to the array that both of its nodes reach (``808c58c``),
which judged the two TopVia1 lines that it had left out on ``6d11f4b``.
