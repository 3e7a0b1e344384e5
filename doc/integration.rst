=================================
Annonay-JMEM integration notes
=================================

Annonay-JMEM is delivered as one hard macro, ``jmem``, which contains four
copies of the hardened partition ``jmem_bank``. It sits between the corrector
and host interface to its west and the force pipelines to its east. Corrected
records, list words and the AXI4-Lite port enter on the west edge, and
predicted neighbors leave on the east edge. The clock and resets enter at the
southwest corner. Signal formats and the behaviour at every port are given in
`Interface <interface.rst>`_, and the floorplan, clocking and reset design in
the `specification <plan.rst>`_.

Every measured figure in these notes comes from release 1.4, commit
``d348955``, which was built in stages. The partition and the top's flow
through detailed routing were built at earlier commits with the same inputs
and kept by their stage keys, and the top's ECO, fill, extraction, timing and
GDS were run at ``6d1cc2d``. Both levels' ``--release`` sign-off runs, the own
checks, ``make handoff``, ``make check-handoff`` and ``make port-times`` were
then run at ``d348955``. The release run is recorded in ``runs/release_1_4.rst``.


Ports and placement
===================

The die is 3,524.16 x 2,358.72 um and its core 3,504.00 x 2,336.04 um (1.50:1,
landscape). The band that carries the functional ports runs across the middle
of the core and is 423.36 um high (y 967.68 to 1,391.04 um). Pin positions
below are the centres of the pins in the top's abstract
(``build/handoff/jmem/jmem.lef``), with the die's lower left corner at (0, 0).
West and east pins alternate between Metal3 and Metal5, 0.84 to 1.26 um
apart on the west edge and 1.68 to 2.10 um apart on the east edge.

.. list-table:: Port groups of ``jmem``
   :header-rows: 1
   :widths: 20 26 22 10 22

   * - Group
     - Signals
     - Position (um)
     - Clock
     - Budget (input and output delay)
   * - corrected records
     - ``rec_valid``, ``rec_ready``, ``rec_index[10:0]``,
       ``rec_data[255:0]``
     - west, y 1,110.90 to 1,382.64
     - ``clk``
     - 4.2 ns
   * - list load
     - ``list_valid``, ``list_ready``, ``list_data[31:0]``
     - west, y 1,076.46 to 1,110.06
     - ``clk``
     - 4.2 ns
   * - AXI4-Lite clock phase
     - ``aclk_en``
     - west, y 1,075.62
     - ``clk``
     - 4.2 ns
   * - AXI4-Lite
     - ``s_axil_*``, 8-bit address, 32-bit data
     - west, y 976.08 to 1,074.36
     - ``aclk``
     - 7.6 ns
   * - predicted neighbors
     - ``nbr_valid``, ``nbr_ready``, ``nbr_data[189:0]``,
       ``nbr_slot[4:0]``, ``nbr_last``, ``nbr_empty``
     - east, y 976.50 to 1,382.22
     - ``clk``
     - 3.4 ns
   * - clock and resets
     - ``clk``, ``rst_n``, ``aresetn``
     - south, x 24.96, 19.20 and 30.72 (Metal2)
     - ``clk``, ``aclk`` for ``aresetn``
     - 40% of the clock's period
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - west, y 22.26 to 60.48
     - ``clk``
     - 40% of the clock's period

Budgets are counted from the mean clock arrival at the block's port registers.
Minimum delays are 0 ns. The block is timed with inputs driven by
``sg13g2_buf_4`` and outputs loaded with 10 fF on the east edge and 20 fF
elsewhere. Every functional input is captured in a register at the boundary.
Every functional output is driven from a register, except that the ``nbr_``
outputs pass one 2:1 multiplexer after their skid registers, with a select
decoded from flops. No input reaches an output combinationally. In ``shift``
mode every port, ``scan_en`` included, is held to 40% of the 40 ns
``scan_clk`` period, and the scan enable's setup and hold are timed to every
scan flop, clock gate and partition pin; only ``test_mode`` is held by case
analysis.

Thirteen inputs have no load: the ignored ``list_data`` bits 15:11 and
30:27, and ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``. The outputs
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are tied low.


Operation
=========

Neighbor output
---------------

The east port is a plain valid/ready handshake. A word is transferred at each
``clk`` edge at which ``nbr_valid`` and ``nbr_ready`` are both high, and with
``nbr_ready`` held high the block sends one word per cycle. A word shown with
``nbr_ready`` low stays on the port unchanged until its handshake. ``nbr_ready``
may change in any cycle, and the block needs no lead time on it.

Gather start
------------

A START write lands in the core 2 ``clk`` cycles after its AXI4-Lite data
handshake at edge H, and ``list_ready`` falls on that edge. With no list word
in the load path, the first list macro access is made at edge H+5.
``nbr_valid`` rises at edge H+22, so the first word can be taken at edge
H+23. A list word still in the load path
delays the start until it has been written. Each later word follows at most
one per cycle, 17 cycles after its list read when nothing contends.


Clocks and phases
=================

``clk`` is the core clock, 8.47 ns (118 MHz), entering at the southwest
corner. The block builds its AXI4-Lite clock ``aclk`` (16.94 ns) itself, by
gating ``clk`` with its own registered copy of ``aclk_en``. The chip's clock
divider must drive ``aclk_en`` as follows:

- ``aclk_en`` is high in exactly every second ``clk`` cycle, without a break,
  also during either reset.
- If ``aclk_en`` is high in ``clk`` cycle ``k``, then the ``clk`` rising edge
  that closes cycle ``k+1`` is a rising edge of the chip's AXI4-Lite clock.

The AXI4-Lite master that drives ``s_axil_*`` must be clocked in that phase.
The block's testbench asserts it, and a wrong phase breaks every AXI4-Lite
transfer without any other symptom.

In ``shift`` mode ``scan_clk`` (40 ns, 25 MHz) enters on ``clk``, with
``scan_en`` and ``test_mode`` at 1. In ``func`` mode both are 0.

The block's clock tree has an insertion delay of at most 5.1 ns from the
``clk`` port to any flop or macro, and a skew of at most 0.7 ns, for balancing
with the neighbors. Flat timing over both levels (``make check-clock-tree``,
release 1.4) measures it over all 11,891 clock pins, derated.

.. list-table:: Clock insertion from the ``clk`` port, flat (ns)
   :header-rows: 1

   * - Corner
     - Earliest pin
     - Latest pin
     - Skew (late arrivals)
     - Partition registers, latest
     - SRAM macros, earliest to latest
   * - slow
     - 2.759
     - 3.708
     - 0.659
     - 3.518
     - 2.884 to 3.310
   * - fast
     - 1.245
     - 1.700
     - 0.324
     - 1.553
     - 1.298 to 1.500

The latest pin at both corners is the same reorder-buffer register in the
band, ``u_rob/g_entry[4].word[103]``.


Timing at the ports
===================

The table gives, at each port group and corner, the window in which the
neighbours must drive an input, the window in which an output changes, and the
clock arrival at the group's port registers. All times are in ns from the
clock edge at the ``clk`` port and are timed flat, on both levels' final
netlists and SPEF with the ``func`` constraints and 5% OCV (``make
port-times``, release 1.4). An input must arrive no later than the latest
time and must not change before the earliest time. An output's data arrives
between its earliest and latest time. The register arrivals are the derated
early and late arrivals at the clock pins of every first register behind an
input and every last register ahead of an output. The clock gate that takes
``rec_valid`` is timed but is left out of the arrivals.

.. list-table:: Port windows and port register clock arrival (ns)
   :header-rows: 1
   :widths: 18 8 8 11 11 11 11 11 11

   * - Group
     - Clock
     - Corner
     - Latest at port
     - Earliest at port
     - Clock, early minimum
     - Clock, late minimum
     - Clock, late mean
     - Clock, late maximum
   * - west inputs (293 timed)
     - ``clk``
     - slow
     - 8.455
     - 2.547
     - 2.946
     - 3.256
     - 3.283
     - 3.453
   * -
     -
     - typ
     - 8.598
     - 1.724
     - 1.928
     - 2.131
     - 2.154
     - 2.297
   * -
     -
     - fast
     - 8.640
     - 1.245
     - 1.331
     - 1.472
     - 1.494
     - 1.629
   * - ``nbr_ready``
     - ``clk``
     - slow
     - 9.759
     - 2.253
     - 2.949
     - 3.260
     - 3.260
     - 3.260
   * -
     -
     - typ
     - 9.324
     - 1.568
     - 1.925
     - 2.127
     - 2.127
     - 2.127
   * -
     -
     - fast
     - 9.055
     - 1.150
     - 1.335
     - 1.475
     - 1.475
     - 1.475
   * - east outputs (198)
     - ``clk``
     - slow
     - 6.749
     - 3.557
     - 2.860
     - 3.161
     - 3.192
     - 3.270
   * -
     -
     - typ
     - 4.234
     - 2.324
     - 1.892
     - 2.091
     - 2.115
     - 2.139
   * -
     -
     - fast
     - 2.815
     - 1.607
     - 1.316
     - 1.455
     - 1.475
     - 1.500
   * - ``rec_ready``, ``list_ready``
     - ``clk``
     - slow
     - 5.191
     - 3.741
     - 2.943
     - 3.253
     - 3.292
     - 3.330
   * -
     -
     - typ
     - 3.293
     - 2.396
     - 1.922
     - 2.124
     - 2.157
     - 2.189
   * -
     -
     - fast
     - 2.211
     - 1.637
     - 1.335
     - 1.476
     - 1.504
     - 1.533
   * - AXI4-Lite inputs (53 timed)
     - ``aclk``
     - slow
     - 16.606
     - 1.758
     - 3.277
     - 3.622
     - 3.632
     - 3.639
   * -
     -
     - typ
     - 16.789
     - 1.234
     - 2.157
     - 2.384
     - 2.391
     - 2.396
   * -
     -
     - fast
     - 16.838
     - 0.897
     - 1.501
     - 1.659
     - 1.665
     - 1.669
   * - AXI4-Lite outputs (39 timed)
     - ``aclk``
     - slow
     - 4.987
     - 3.906
     - 3.279
     - 3.624
     - 3.634
     - 3.640
   * -
     -
     - typ
     - 3.211
     - 2.544
     - 2.159
     - 2.386
     - 2.393
     - 2.396
   * -
     -
     - fast
     - 2.177
     - 1.753
     - 1.503
     - 1.661
     - 1.666
     - 1.669

The east neighbour's capture registers should be clocked near the east
outputs' register arrival (3.192 ns late mean at the slow corner, 1.475 ns at
the fast corner), and the west neighbours' launch registers near the west
inputs' (3.283 ns and 1.494 ns). With those trees, the slow corner leaves the
east neighbour 8.47 - 0.25 - (6.749 - 3.192) = 4.663 ns for its own path and
setup, against the 3.4 ns budget of the specification.

Sign-off measures the same registers against the mean of all port registers
of a clock. At ``clk`` the means are 3.178, 2.084 and 1.449 ns (slow, typ,
fast) and the spread 0.167, 0.103 and 0.102 ns against 0.5 ns. At ``aclk``
they are 3.459, 2.277 and 1.586 ns with a spread of 0.010 ns or less.

The Liberty views time the same ports from the top's own database. Each
corner has a max view ``jmem_CORNER.lib`` and a min view
``jmem_CORNER_min.lib``, which a parent reads as ``read_liberty -max`` and
``read_liberty -min`` of that corner, applying its own 5% OCV derate to the
arcs (``flow/handoff/README.rst``). ``make check-handoff`` times every port
from the views and flat, in both modes and at every corner, and fails if a
view is optimistic by more than 10 ps. On release 1.4 no port is
optimistic, and the views are pessimistic by up to 0.31 ns on the AXI4-Lite
inputs, where flat timing credits the common clock path through the ``aclk``
gate, by up to 1.39 ns on the resets in ``func`` mode, since one view serves
both modes, by up to 0.27 ns in hold and 0.15 ns in setup at the test inputs,
and by up to 0.13 ns elsewhere. Hold and setup at the ports may be taken
from the views, or from the table above.


Resets
======

Both resets are active low and synchronous. ``rst_n`` is sampled on ``clk``
and must be driven from the ``clk`` domain. ``aresetn`` is sampled on ``aclk``
and must be driven from the AXI4-Lite domain. The clocks and ``aclk_en`` must
run during both resets.

.. list-table:: Reset requirements
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Core and partitions. Records and list words accepted before it acts
       are written. The SRAM contents are kept.
   * - ``aresetn``
     - 3 ``aclk`` cycles (6 ``clk`` cycles)
     - AXI4-Lite slave only. Core registers, lists and a running gather are
       kept.

The core reset runs as follows, with edge 1 the first ``clk`` edge at which
``rst_n`` is sampled low and edge ``L+1`` the first at which it is sampled
high again.

.. list-table:: Core reset at the ports
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - 2
     - No AXI4-Lite access other than a STATUS read is accepted from here,
       except one whose ready was already raised. A STATUS read whose
       handshake is at edge 3 to edge ``L+8`` returns CORE_RESET = 1, and
       earlier or later reads return 0.
   * - 3
     - ``rec_ready`` and ``list_ready`` fall
   * - 8
     - responses of accesses accepted before the reset given
   * - 9
     - top registers cleared, ``nbr_valid`` low
   * - 11
     - partitions cleared
   * - ``L+9``
     - top out of reset, ``rec_ready`` and ``list_ready`` high again
   * - ``L+9`` or ``L+10`` at the earliest
     - first ``aclk`` edge at which the slave raises a ready for any access,
       once no earlier access is still being served
   * - ``L+11``
     - partitions out of reset

The 16-cycle minimum of ``rst_n`` is the sum of the synchronizer, the quiesce
delay, the partition reset registers and the cycles in which the top takes
the partitions' last outputs (12 cycles), with 4 cycles of margin. The
``aresetn`` minimum covers the two-flop synchronizer and the edge that clears
the slave. The derivations are in the `specification <plan.rst>`_.

The two resets are independent and may be applied alone or together. During a
core reset the AXI4-Lite slave still answers STATUS reads, with CORE_RESET
= 1. Software should wait for CORE_RESET = 0 before other accesses, since
those wait without a handshake until the core reset ends. ``axi_rst`` acts
two ``aclk`` cycles after ``aresetn`` is first sampled low and clears every
ready and valid output of the slave. A response that the slave presents in
the first two ``aclk`` cycles of ``aresetn`` low is to be ignored by the
master, because it may be withdrawn before its handshake.


Scan test
=========

The block has full scan with mux-D flops (``sg13g2_sdfrbpq_1`` and ``_2``)
in ten non-inverting chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The SRAM macros are not in any chain, and their BIST ports
are tied inactive.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Level
     - Flops
   * - 0, 1
     - top logic
     - 1,936 and 1,937
   * - 2 and 3, 4 and 5, 6 and 7, 8 and 9
     - ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``
     - 1,000 each

A test runs as follows.

#. Hold ``test_mode`` at 1 for the whole test and ``rst_n`` and ``aresetn``
   at 1. With ``test_mode`` at 1 the reset synchronizers are bypassed and
   every register's reset follows its pin directly.
#. Shift with ``scan_en`` at 1 and ``clk`` at 25 MHz (40 ns) for 1,937 cycles
   to load every chain. Every clock gate passes the clock while ``scan_en`` is
   1, so ``aclk`` follows ``clk``. ``aclk_en`` is not used during shift.
#. Capture with ``scan_en`` at 0 for one or more ``clk`` cycles. Capture uses
   the functional paths, and clock gates then follow their enables.
#. Shift out with ``scan_en`` at 1 while the next pattern is shifted in.

Only shift is a timing mode (``shift``, ``scan_clk`` of 40 ns). Capture at
speed is timed as ``func`` mode. ``make check-scan`` shifts a pseudo-random pattern with one marker bit
through every chain of the final netlists and compares it at the outputs
(release 1.4: 10 chains, 3,955 cycles, no mismatch and no unknown bit).


Spare cells
===========

Both levels carry groups of spare cells, so that a later functional change
can be made in metal only. ``flow/common/spare_cells.tcl`` adds them after
global placement, before the scan chains are stitched. The groups stand on a
regular grid over the level's logic area. In the partition that is the core
east of the record macros and their keep-outs, and at the top it is the band
between the partition rows, clear of the list macros' keep-outs. Each group
fills three rows, 16.80 x 11.34 um. The level's cell count at global
placement sets the number of groups, at about 1% of the final cells.

.. list-table:: Spare cells of each group
   :header-rows: 1

   * - Cell
     - Instance
     - ``jmem_bank``
     - ``jmem``
   * - ``sg13g2_sdfrbpq_1``
     - ``flop``
     - 1
     - 1
   * - ``sg13g2_mux2_1``
     - ``mux2``
     - 1
     - 1
   * - ``sg13g2_buf_4``
     - ``buf``
     - 1
     - 1
   * - ``sg13g2_nand2_1``
     - ``nand2_0``, ``nand2_1``
     - 2
     - 2
   * - ``sg13g2_nor2_1``
     - ``nor2_0``, ``nor2_1``
     - 2
     - 2
   * - ``sg13g2_inv_1``
     - ``inv_0``, ``inv_1``
     - 2
     - 2
   * - ``sg13g2_xnor2_1``
     - ``xnor2``
     - 1
     -
   * - ``sg13g2_a22oi_1``
     - ``a22oi``
     -
     - 1
   * - Groups (grid, columns x rows)
     -
     - 20 (4 x 5)
     - 34 (17 x 2)
   * - Spare cells (share of release 1.4's cells)
     -
     - 200 (1.1%)
     - 340 (1.1%)

The last gate of a group is the level's most common logic cell outside the
rest of the mix. Each cell is named ``spare_NN_INSTANCE``, where ``NN`` is the
group. The cells are placed FIRM, and all but the flop are dont-touch, which
keeps resizing and buffer removal off them. OpenROAD refuses to connect a pin
of a dont-touch instance (ODB-0369), so a step that moves a spare input to
another net clears the flag first and sets it again afterwards. The flop stays
without it, since the chain stitch, the clock tree and hold repair connect its
pins.

Every input of a spare cell but the flop's clock, scan enable and scan input
is tied, low except the flop's ``RESET_B``. The spare stage gives each such pin
a tie of its own, and the tie stage after the stitch moves the pins of each row
of a group onto one shared tie (``shared_tie_low_N`` or ``shared_tie_high_N``
on the net of the same name with ``_net`` added), as it does for every other
constant pin. A metal-only change takes a spare input off its tie net. Outputs
are left open. The spare flop is clocked from
``clk``, takes its scan enable from the nearest branch of ``scan_en`` and is
stitched into its chain like any other flop, so the chain lengths in the scan
chain table include the spare flops. Its ``D`` is tied low, so it captures 0
in test.

``make bank-place`` and ``make top-place`` write the group positions to
``build/jmem_bank/spare_cells.txt`` and ``build/jmem/spare_cells.txt``, one
line per group. A line gives the group, the lower left corner and the size in
um, and each cell as ``INSTANCE=CELL``. ``make instance-counts`` lists the
spare cells as a class of their own, and their tie cells with the ties.


Power
=====

The block takes its supply on TopMetal2, where the chip's pad straps land at
five 20 x 20 um taps per rail. VDD and VSS taps lie side by side. TopMetal2
carries only supply over the block.

The figures below are static analysis at the peak workload (a sustained
gather with all four predictors busy while records arrive every cycle), 207.62
mW at 1.2 V for the block and 44.02 mW for each partition, from the sign-off
runs of release 1.4 and their report at 1.25 times that power (``make
report-power``, ``build/reports/power/``). Static drop and current are linear
in the load.

.. list-table:: Supply taps on TopMetal2 and their current
   :header-rows: 1

   * - Tap
     - VDD centre (um)
     - VDD current, 1.0 / 1.25 (mA)
     - VSS centre (um)
     - VSS current, 1.0 / 1.25 (mA)
   * - north, west
     - (886.08, 2,319.36)
     - 39.54 / 49.43
     - (886.08, 2,279.36)
     - 40.27 / 50.34
   * - north, east
     - (2,638.08, 2,319.36)
     - 36.89 / 46.11
     - (2,638.08, 2,279.36)
     - 36.38 / 45.48
   * - south, west
     - (886.08, 79.36)
     - 38.68 / 48.34
     - (886.08, 39.36)
     - 37.57 / 46.97
   * - south, east
     - (2,638.08, 79.36)
     - 35.60 / 44.50
     - (2,638.08, 39.36)
     - 33.61 / 42.01
   * - east
     - (3,504.08, 1,199.36)
     - 22.30 / 27.88
     - (3,504.08, 1,159.36)
     - 25.18 / 31.47
   * - all
     -
     - 173.01 / 216.26
     -
     - 173.01 / 216.26

The metal leaving a tap is at least 10 um wide, and the chip's strap must land
on at least that width. The drops below are measured from the taps and do not
include the chip's drop up to them.

.. list-table:: Static IR drop from the taps
   :header-rows: 1

   * - Level and rail
     - Worst, 1.0 (mV)
     - Worst, 1.25 (mV)
     - Limit at 1.25
   * - ``jmem`` VDD
     - 3.624
     - 4.530
     - 24 mV, shared
   * - ``jmem`` VSS
     - 3.685
     - 4.606
     - 24 mV, shared
   * - ``jmem_bank`` VDD
     - 0.973
     - 1.216
     - 24 mV, shared
   * - ``jmem_bank`` VSS
     - 0.939
     - 1.174
     - 24 mV, shared
   * - top at a partition's pins plus that partition's worst, VDD
     - 3.930 (``u_bank2``)
     - 4.912
     - 24 mV
   * - top at a partition's pins plus that partition's worst, VSS
     - 3.952 (``u_bank2``)
     - 4.940
     - 24 mV

The worst drop of the top lies near the band's centre line, at clock leaf
buffers, on VDD at (1,211.8, 1,178.9 um) and on VSS at (1,022.2, 1,175.2 um).
Each partition draws 36.68 mA a rail at 1.0 times, spread over its 23
TopMetal1 straps.

Current density at 1.25 times the load is at most 0.445 of 70% of the
technology LEF's DC limit (top, VDD Metal1 rail at 718.52, 1,179.36 um) and
0.334 on VSS. In the partition it is at most 0.344 (VDD) and 0.281 (VSS),
both on Metal1. The TopMetal2 metal carries at most 0.124, at the east VDD
tap.


Hand-off views
==============

``make handoff`` writes the views of both levels from the signed-off
databases into ``build/handoff/jmem/`` and ``build/handoff/jmem_bank/``
without running a flow stage, and ``make check-handoff`` reads each back in
the tool that takes it (``flow/handoff/README.rst``). Each folder holds a
``manifest.json`` with every file's size and SHA-256, the commit and the
sign-off verdict of the layout that it came from.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the top's final GDS with the partition and both SRAM layouts merged,
       and the partition's with its record macros merged
   * - ``LEVEL.lef``
     - abstract: the top's with its signal pins on their edges, its supply
       taps on TopMetal2 as pins and obstructions over the rest, and the
       partition's as the top is built on it
   * - ``LEVEL_CORNER.lib``
     - one Liberty view per corner, ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V,
       25 C) and ``fast`` (1.32 V, -40 C), each written in a session with that
       corner alone from the ``func`` constraints
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - final Verilog netlist without and with supply pins, the partition as
       an instance at the top
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics per corner. The partition's is read at each of
       its four instance paths for flat timing.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints per mode

A Liberty view times the block from its ports to its port registers only.
Paths inside a partition are not in the top's Liberty, and chip-level timing
that needs them must be run flat, with each level's netlist and SPEF. Every
arc of the top's view is related to ``clk``, the AXI4-Lite ports included,
because a view keeps no arc of a clock generated inside the block. ``aclk``
rises at every other rising edge of ``clk``, so the chip must time the
AXI4-Lite ports in the view as two-cycle paths of ``clk``. The SDC files
source ``/opt/signoff/sdc.tcl`` for their port budgets, which must be present
where they are read.


Standard-cell Liberty revisions
===============================

The flow and sign-off read the standard-cell Liberty that the flow's IHP
SG13G2 platform carries (revision 0.1.3). The kit's own library folder holds
revision 0.1.4, which times some single-strength gates about 0.13 ns slower
at the slow corner. The block is timed flat on both (release 1.4).

.. list-table:: Flat timing by Liberty revision (ns)
   :header-rows: 1

   * - Revision
     - ``func`` setup, slow
     - ``func`` hold, fast
     - ``shift`` setup, slow
     - ``shift`` hold, fast
   * - 0.1.3 (``make check-flat-timing``)
     - +0.511
     - +0.079
     - +14.718
     - +0.079
   * - 0.1.4 (``make check-flat-timing-kit``)
     - +0.257
     - +0.049
     - +14.611
     - +0.051

TNS is 0 in every session.


Integration requirements
========================

The chip must guarantee the following.

- ``aclk_en`` in the phase stated above, in every second ``clk`` cycle, at all
  times that ``clk`` runs.
- Every timestep at most 1,024 block-time units, so that
  ``(blk_time - t0) mod 2048`` never exceeds 1,024 for a particle in a gather.
  The prediction is computed exactly for any ``dt``, but is physically
  meaningful only up to that limit.
- Each particle's corrected record sent once per block step. A read of an
  index waits while records of that index keep arriving, and issues within 4
  cycles of the last one when its bank has a credit and no write takes its
  channel.
- ``rst_n`` low for at least 16 ``clk`` cycles and ``aresetn`` for at least 3
  ``aclk`` cycles, each driven from its own clock domain, with the clocks
  running.
- Valid and data held stable on ``rec_`` and ``list_`` until the handshake.
- ``nbr_ready`` high often enough to drain a gather. BUSY stays 1, and every
  configuration write is refused, until the last word of a gather has been
  taken at edge W. BUSY clears at edge W+1, a configuration write whose
  command lands at edge W+2 or later is accepted, and ``list_ready`` rises at
  edge W+2.
- ``s_axil_wstrb`` = 4'hf on every write, and configuration writes only while
  BUSY = 0.
- LIST_PTR written only while LOAD_EMPTY = 1 and no list word is offered.
- ``scan_en`` = 0 and ``test_mode`` = 0 in functional operation.
- Pad straps of at least 10 um on each of the five taps of each rail.


Open items
==========

- Flat clock skew is 0.659 ns against 0.7 ns at the slow corner, and flat
  fast hold on Liberty 0.1.4 is +0.049 ns (release 1.4). Both are met with
  thin margins.
  At release 1.2 the skew was 0.666 ns, through coupling on the clock trunk
  from nets that the ECO routed again; release 1.3's ECO routes no net beside
  it (``runs/release_1_3.rst``).
- Three mutants of the top survive the testbench (``doc/design_review.rst``).
