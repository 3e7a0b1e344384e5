==================================================
Timing views, partition abstract and flat antenna
==================================================

This record covers the work after release 1.0 on the hand-off views and on
the antenna rule across the partition edge. The runs below were made on the
release 1.0 layouts (``build/jmem``, ``build/jmem_bank``) and on a development
tree, a copy of the working tree with its own ``build/`` under ``/var/cache``,
in which the partition was taken from release 1.0 up to its route and rebuilt
from its ECO, and the top was rebuilt from synthesis. The development tree is
not a release: ``make signoff`` on a clean checkout was not run.

Views
=====

Cause
-----

At release 1.0 the top's Liberty view read 0.189 ns more setup slack than flat
timing at the east outputs (slow corner) and up to 0.93 ns more hold slack.
The paths of ``nbr_data[165]`` in both sessions show where the difference
comes from. They are path reports of the release 1.0 handoff at the slow
corner, from copies of the flat and view sessions of ``make check-handoff``
at ``89d0080`` with ``report_checks`` added:

.. list-table:: ``nbr_data[165]``, setup, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Flat
     - View
     - Difference
   * - clock port, driver and first buffer
     - 0.123 + 0.204
     - 0 + nominal
     - the view had no driver and an ideal transition
   * - data arrival
     - 6.694
     - 6.211
     - view 0.483 earlier
   * - required time, from the reference register
     - late arrival 3.091
     - early arrival 2.797
     - view 0.294 earlier

``write_timing_model`` (OpenSTA's ``MakeTimingModel``) sets the SDC's derating
factors, port delays and port loads aside while it builds the model. Its arcs
are therefore nominal: 5% OCV on about 3.7 ns of clock and data path is
0.19 ns at this port. The views' SDC had taken the clock port's driving cell
off, so the view's tree ran from an ideal transition, 0.04 ns faster here.
The comparison added its own error: its wrapper applied no derate and no
driver on ``clk``, and it moved the max output budget by the reference
register's early arrival, while OpenSTA takes the late one for setup. Those
three partly cancelled. Hold was optimistic at every output, since the view
has one clock-to-output table, the late one. At the inputs the check values
were nominal too, and they counted the SDC's input driver, which the parent
adds again.

Fix
---

``flow/bank/views_bounds.tcl`` now rewrites both levels' views after
``write_timing_model``, in the same session (``flow/handoff/README.rst``, How
the views are written):

* clock to output: the model's late table less the clock port's driver and
  wire delay in ``LEVEL_CORNER.lib``, and a min view ``LEVEL_CORNER_min.lib``
  with the early arrival;
* setup: a table over the transition at the pin from an ideal ramp, with the
  SDC's derates;
* hold: one value on the SDC's driving cell, without the driver and wire
  delay to the first gate, with the SDC's derates;
* the clock port's driver delay bounded by the first buffers' arrivals and by
  the same cell driving the model's clock pin as one capacitance.

The comparison (``make check-handoff``) now applies each mode's SDC to the
views as a parent does, port by port in both modes and at every corner, and
fails on optimism over 10 ps.

Several steps were needed before no port read optimistic:

.. list-table:: Judge runs on the release 1.0 databases
   :header-rows: 1
   :widths: 40 15 45

   * - Views
     - Faults
     - Worst optimism
   * - release 1.0
     - 586
     - hold 2.546 ns (east outputs), setup 0.199 ns (AXI4-Lite inputs, shift)
   * - derated checks, min view, clock driver taken out
     - 274
     - hold 0.077 ns (``rec_ready``), setup 0.255 ns (top scan inputs)
   * - setup table over the transition, min view at the pin's own load
     - 79
     - hold 0.053 ns (top ``scan_out``, the partitions' min views not read)
   * - partitions' min views read for the top's views
     - 5
     - hold 0.023 ns (top ``scan_out[0]``, 0.46 pF net)
   * - the parent's clock driver as a bound, early arrival taken
       directly, the min table's own load axis (``be56dce``)
     - 0 (passed)
     - none

The setup table answers a slow net into a partition. At the top,
``scan_in[4]`` reaches the delay cell behind ``u_bank1/scan_in[0]`` with a
transition of 1.1 ns, and that cell takes 1.821 ns there against 1.046 ns on
the partition's own driver, which a scalar check cannot show.

Comparison
----------

Both runs are ``make check-handoff`` of ``be56dce`` on the release 1.0
databases, in a working folder under ``build/views_dev``: before, on the
release 1.0 handoff (586 faults); after, on views written by ``be56dce``
(passed). Optimism is the largest amount by which a port's view slack
exceeds its flat slack, over both modes and all corners, in ns, so a negative
figure means that no port is optimistic. Pessimism over 50 ps and its causes
are listed in ``flow/handoff/README.rst``.

.. list-table:: Optimism of the views, before and after
   :header-rows: 1
   :widths: 14 22 8 14 14 14 14

   * - Level
     - Group
     - Ports
     - Setup before
     - Hold before
     - Setup after
     - Hold after
   * - ``jmem``
     - west_inputs
     - 293
     - +0.155
     - +0.583
     - -0.008
     - -0.005
   * - ``jmem``
     - west_outputs
     - 2
     - -0.007
     - +0.015
     - -0.047
     - -0.008
   * - ``jmem``
     - east_inputs
     - 1
     - +0.049
     - +0.289
     - -0.009
     - -0.007
   * - ``jmem``
     - east_outputs
     - 198
     - +0.055
     - +2.546
     - -0.020
     - -0.008
   * - ``jmem``
     - axi_inputs
     - 53
     - +0.199
     - +0.392
     - -0.008
     - -0.006
   * - ``jmem``
     - axi_outputs
     - 39
     - +0.001
     - +0.012
     - -0.043
     - -0.008
   * - ``jmem``
     - resets
     - 2
     - +1.308
     - +0.634
     - -0.016
     - -0.010
   * - ``jmem``
     - test_inputs
     - 10
     - +0.112
     - +0.560
     - -0.036
     - -0.023
   * - ``jmem``
     - test_outputs
     - 10
     - +0.108
     - -0.014
     - -0.011
     - -0.008
   * - ``jmem_bank``
     - request_inputs
     - 274
     - +0.041
     - +0.339
     - -0.028
     - -0.018
   * - ``jmem_bank``
     - control_inputs
     - 12
     - +0.038
     - +0.319
     - -0.028
     - -0.019
   * - ``jmem_bank``
     - return_outputs
     - 184
     - +0.008
     - +0.031
     - -0.057
     - -0.028
   * - ``jmem_bank``
     - acknowledge_outputs
     - 5
     - +0.011
     - +0.019
     - -0.056
     - -0.028
   * - ``jmem_bank``
     - test_inputs
     - 3
     - +0.083
     - +0.290
     - -0.028
     - -0.019
   * - ``jmem_bank``
     - test_outputs
     - 2
     - +0.011
     - +0.024
     - -0.056
     - -0.028

Hold repair on the min views
----------------------------

The top's flow reads the partition's min views wherever it repairs hold: the
clock tree stage and global routing (their hooks), ``flow/top/hold.tcl`` and
both ECO scripts (``flow/top/bank_min_views.tcl``). A view read after the
design takes effect only once the delays are timed again
(``sta::delays_invalid``). A test on the top's clock tree database showed a
bank output's hold slack at the fast corner moving from 0.495 to 0.450 ns
once the min view was read.

Antenna
=======

Partition abstract
------------------

``flow/bank/lef_antenna.tcl`` writes the routed partition's antenna values into
its abstract (``flow/handoff/README.rst``, Antenna values of the partition
abstract). ``make antenna-probe`` showed what ``check_antennas`` of OpenROAD
26Q2 reads of a macro pin: the largest ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` without their ``LAYER``, and no partial metal or
``ANTENNAMAXAREACAR``.

Flat check on release 1.0
-------------------------

``make check-antenna-flat`` on release 1.0 took 1,122 s (the deck 1,104 s,
2.96 GB) and failed with 90 markers on two nets, all mapped:

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Net
     - Kind
     - Ratio on Metal3
     - Cause
   * - ``net15455`` into ``u_bank1/req_data[182]``
     - crossing
     - 595.2
     - its diode is joined only through Metal4, and the partition pin was no
       gate for the top's repair
   * - ``net7865`` in each partition, ``A_ADDR[7]`` of ``u_mem2`` and
       ``u_mem3``
     - partition-only
     - 262.3
     - ``check_antennas`` gave 199.20, without the macros' own Metal2
       (``ANTENNAMAXAREACAR`` 62.7)

With the partition's gate areas in the abstract, the top's own repair sees
the first net. For the second, the partition's ECO (``flow/bank/eco.tcl``)
now adds the macro's ``ANTENNAMAXAREACAR`` to the ratio that
``check_antennas -verbose`` gives at each record macro pin, and puts a diode
beside every pin that breaks the rule so. On the release 1.0 partition this
finds exactly the two ``A_ADDR[7]`` pins.

The top's ECO scripts repeat antenna repair and routing up to
``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds and end with ``check_antennas``,
stopping with an error on a violation left.

Development tree
================

A first top of the development tree (``/var/cache/jmem-dev``) was built from
synthesis on the partition views of ``c9eb688``'s first form (derated checks,
min views, no setup table), with the top's flow of ``11fb3c3`` but without its
ECO setup margin. Synthesis gave the same netlist as release 1.0, but the
timing-driven placement saw the new arcs and placed differently, and the
routed top held only +0.181 ns of setup at the slow corner:

::

   Startpoint: u_rob/head[0]$_SDFFE_PP0P_
   Endpoint: u_out/entry1[120]$_DFF_P_
      0.691    5.104 ^ u_rob/place14914/X (sg13g2_buf_2)
      0.836    5.941 ^ u_rob/place14903/X (sg13g2_buf_1)
      ...      (four more buf_1, 0.65 to 0.74 ns each)
     10.634   data arrival time
      2.847   11.317   clock network delay (propagated)
      0.181   slack (MET)

The reorder buffer's read select runs through six ``buf_1`` of the
placement's repair, and its capture register is clocked 0.3 ns before the
launch register. The ECO repaired setup only below zero. With
``TOP_ECO_SETUP_MARGIN`` of 0.4 ns the ECO on the same routed database gave
+0.453 ns, with hold unchanged (+0.082 ns at fast):

.. list-table:: First development top, flow's final timing (``final_*.rpt``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - release 1.0
     - +0.371
     - +0.275
     - +2.819
     - +0.081
   * - first top, ECO without setup margin
     - +0.181
     - +0.266
     - +2.677
     - +0.082
   * - the same route, ECO with 0.4 ns
     - +0.453
     - +0.266
     - +2.677
     - +0.082

The flat antenna check on that top (``make check-antenna-flat`` with the
development tree's GDS and DEF, deck 901 s) found no crossing net and no
top-only net over the limit. The crossing net of release 1.0 was repaired by
the top's own antenna repair once the abstract carried the partition's gate
areas. The four partition-only markers on ``net7865`` remained, since that
top was built on the release 1.0 partition:

::

   check-antenna-flat: FAIL, 80 markers on 4 nets (0 crossing, 0 top-only, 4 partition-only), 0 not mapped

The second development tree (``/var/cache/jmem-dev2``) holds the flow of
``cf7b44b``. Its partition was taken from release 1.0 up to the route and
rebuilt from the ECO, which added two diodes (``macro_diode_1`` and ``_2`` at
the ``A_ADDR[7]`` pins of ``u_mem2`` and ``u_mem3``). Its views were written by
the views scripts of ``11fb3c3``, and the top was built on them from
synthesis. The views scripts changed after that only in the min view's
clock-to-output and in the clock driver bound (``be56dce``), so the top was
placed and repaired on min views that differ from the committed ones by up
to 0.035 ns at the most heavily loaded outputs.

.. list-table:: Sign-off of the development tree against release 1.0
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.0
     - Partition
     - Top 1.0
     - Top
   * - setup func slow / typ / fast (ns)
     - +0.104 / +0.613 / +0.908
     - +0.104 / +0.613 / +0.909
     - +0.371 / +2.115 / +2.819
     - +0.376 / +2.122 / +2.814
   * - hold func slow / typ / fast (ns)
     - +0.251 / +0.149 / +0.076
     - +0.251 / +0.149 / +0.076
     - +0.275 / +0.159 / +0.081
     - +0.269 / +0.151 / +0.081
   * - setup shift slow / fast (ns)
     - +21.864 / +23.029
     - +21.862 / +23.028
     - +20.127 / +22.325
     - +20.043 / +22.164
   * - clock latency, skew (ns)
     - 1.888, 0.333
     - 1.888, 0.333
     - 3.285, 0.615
     - 3.168, 0.570
   * - IR drop (mV)
     - 1.07
     - 1.07
     - 9.75
     - 10.17
   * - verdict
     - PASS (29)
     - PASS (29)
     - PASS (30)
     - PASS (30)

TNS is 0 in every mode and corner of both levels. The figures are from
``signoff run signoff/jmem_bank.toml`` and ``signoff run signoff/jmem.toml``
in the development tree (29 and 30 passed, ``lock`` not applicable there).
The partition has 19,654 placed cells against 19,652 and the top 35,107
against 35,678. DRC and LVS are clean and ``antenna`` passes at both levels.

Against release 1.0, the functional setup and hold of both levels are at
most 8 ps lower (top hold at typ, +0.151 against +0.159 ns). Two figures
moved further the wrong way:

* shift-mode setup at the top, 84 ps lower at slow and 161 ps lower at fast,
  on 40 ns scan paths with 20 ns of slack; the top was placed and routed
  anew, and its scan paths were not repaired toward a margin;
* the top's static drop, 10.17 mV at the workload power against 9.75 mV.

Neither was traced to its cause in this session, so both stand against the
release, which must keep release 1.0's figures.

The flat antenna check on the development top (deck 870 s) no longer finds
the partition's ``net7865``, nor release 1.0's crossing net, but one new
crossing net:

::

   ANTENNA FAIL: crossing net bank_ret_data\[372\] (partition pin u_bank2/ret_data[14]) at Metal3,
     Ant.b_Metal3 ratio 336.8, gates u_rob/hold18330/A
   check-antenna-flat: FAIL, 10 markers on 1 nets (1 crossing, 0 top-only, 0 partition-only)

The gate is a hold cell that the hold repair put on a partition output,
329 of the ratio on Metal3. ``check_antennas`` passed it, because it credits
the partition's driver diffusion from the pin's layer up, although the
abstract states that the driver joins only above it (the probe's
``out_diff_m3`` case). A diode beside each new gate on a partition output,
placed by proximity, would not be enough: on the final database 14 gates on
partition outputs have no diode within 20 um, while this cell has a diode of
its net within 20 um that the deck does not count at Metal3. The fix planned for release 1.1 is at the cause: the top's
flow reads a copy of the partition abstract without the diffusion area of
the outputs whose ``LAYER`` lies above the pin's layer, so that its antenna
repair holds those nets to the gate limit.

That copy is ``jmem_bank_repair.lef`` (``a211757``), and the top's flow reads
it from synthesis on. On the same routed DEF, ``check_antennas`` with the
copy finds exactly this net (cumulative ratio 331.55 on Metal3) and with the
abstract that the build read finds nothing
(``runs/views_antenna/repair_lef_probe.txt``, session: ``read_lef`` of the
flow's tech and cell LEFs, the list macro and the abstract, ``read_def`` of
``build/jmem/final.def``, ``check_antennas -verbose``). The build that shows
the repair on a full layout is the release 1.1 build.

.. list-table:: Own checks of the development tree (``make -k own-checks``)
   :header-rows: 1
   :widths: 44 28 28

   * - Check
     - Release 1.0
     - Development tree
   * - flat timing, Liberty 0.1.3: setup slow, hold fast (ns)
     - +0.367, +0.069
     - +0.366, +0.069
   * - flat timing, Liberty 0.1.4: setup slow, hold fast (ns)
     - +0.211, +0.023
     - +0.211, +0.038
   * - flat clock insertion, skew at slow (ns)
     - 3.554, 0.654
     - 3.593, 0.644
   * - flat clock insertion, skew at fast (ns)
     - 1.632, 0.329
     - 1.658, 0.332
   * - current density, worst line at 1.25 times (of the budget)
     - 0.751 (VDD Metal1)
     - 0.894 (VDD Metal1 at (35.76, 975.24) um)
   * - flat antenna
     - 2 nets over the limit
     - 1 net over the limit

``make handoff`` and ``make check-handoff`` on the development build passed
(42 sessions): no port of either level is optimistic by more than 7 ps (hold)
in any mode or corner, and the largest pessimism is again on the top's
resets in ``func`` (1.482 ns setup). The partition's views there were written
by the scripts of ``11fb3c3`` and the top's by those of ``cf7b44b``
(``runs/views_antenna/check_handoff_dev.txt``).

The worst current-density line moved to a Metal1 rail at the band's west end,
beside the clock trunk, and was not traced further. ``make report-power`` gives the top's worst drop at 1.25 times the workload
power as 12.713 mV (VSS), against 12.184 mV at release 1.0 and the 24 mV
limit, and the partitions' share at most 4.714 mV (4.816 mV at release 1.0).
Its first run stopped on its own comparison with sign-off's figure, which
sign-off prints to three digits (10.2 mV) where the script allowed 0.006 mV.
The script now allows half of the last printed digit.



Excerpts
========

``runs/views_antenna/`` holds the judge's summary on the release 1.0
databases (``check_handoff_release_dbs.txt``) and on the development build
(``check_handoff_dev.txt``), the flat antenna tables of
release 1.0 and of the development build, and the table of ``make
antenna-probe``, each headed by the command that wrote it.

Not run
=======

* Release 1.1: ``make signoff`` on a clean checkout beside the lock, the
  handoff of that build and ``signoff run --release``. The development tree
  is not a release, and its ``lock`` check is not applicable.
* The development top's shift-mode setup, drop and current density, which
  moved the wrong way against release 1.0, were not traced to their causes.
* The crossing net ``bank_ret_data[372]`` of the development top breaks the
  antenna rule, and the planned fix (a copy of the partition abstract
  without the diffusion area of the outputs joined above their pin layer,
  for the top's repair) was neither written nor run.
* ``make check-antenna-flat-bad`` was run on the release 1.0 layout and on
  the first development top, not on the second.
