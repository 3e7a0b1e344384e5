==========================
Top placement: jmem, first
==========================

Stage reached: global placement and repair_design (``make top-place`` and a
scratch session on the same floorplan database), slow corner, placement
parasitics, ideal clocks, on the partition's views from its placed database
(``make bank-views``).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Global placement
     - Slow setup WNS
     - Result
   * - 1
     - provisional partition abstract, timing-driven placement
     - converged
     - -1.93, then -0.52 after repair
     - abstract replaced by the real views
   * - 2
     - partition views, timing-driven placement (``GPL_TIMING_DRIVEN = 1``)
     - diverged (overflow 0.95 after 5,000 iterations)
     - not meaningful
     - stopped
   * - 3
     - partition views, plain global placement, then repair_design
     - converged (overflow 0.10 at iteration 375)
     - -9.37 (before repair_timing)
     - RTL paths to shorten

Run 2
=====

With the partition's Liberty views in place, timing-driven global placement
climbed from an overflow of 0.63 at iteration 242 to 0.95 and stayed there
while the density penalty grew to 1e16::

   [INFO GPL-0101]    Iter: 242, overflow: 0.634, keep resizer changes at: 1, HPWL: 2039380158
        4990 |   0.9481 |  7.385322e+07 |   -0.10% |  2.52e+16 |
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.

Cells were left on top of the partitions, and the resizer then inserted 44,934
buffers on the stretched nets. The same floorplan database placed without
``-timing_driven`` converged at iteration 375 with an HPWL of 2.08e6 um (against
7.4e7 um), so the top is placed without timing-driven weights and its timing
is repaired after placement.

Run 3
=====

Worst slack per unit after plain placement and repair_design, before
repair_timing (slow corner)::

   u_seq     92 endpoints   -9.37 ns   remaining[] <- carry chain of the lowest selected slot
   u_regs   770 endpoints   -4.08 ns   header base and length, write check and enables
   u_rob    160 endpoints   -2.57 ns
   u_issue   90 endpoints   -1.64 ns
   u_out     28 endpoints   -0.75 ns

The sequencer's path runs from ``remaining[0]`` through the 32-bit carry chain
that finds the lowest selected slot, the one-hot header multiplexers and the
read decision back into ``remaining``, about 30 gates with slews of 1 to
1.8 ns in the area-mapped netlist. It needs an RTL change: the lowest slot
and its header are looked up one cycle ahead. The other units have shorter
cones that the same treatment or repair_timing can close.

Run 4
=====

The sequencer now keeps the lowest remaining slot and its header in registers
looked up one slot ahead, and the header write check moved to the AXI4-Lite
slave with registered per-slot enables (commits ``5a5749d`` and ``c4f378f``);
the testbench passes unchanged with the same figures. The placer takes smaller
steps (``913d8c4``), so timing-driven global placement converges. From
``flow/common/timing_report.tcl`` on the placed database of ``make top-place``
at that commit::

   summary slow setup_wns -0.005 setup_tns -0.005 hold_wns 0.018 hold_tns 0.000
   summary fast setup_wns 1.362 setup_tns 0.000 hold_wns 0.004 hold_tns 0.000

The only failing endpoint is ``u_bank1/scan_in[0]``, a scan input of a
partition timed in the functional mode. Placed instances: 27,268 in the top
(4 partitions and 2 list macros among them, 4,535 buffers, 3,995 ties).

Not checked: clock tree, routing, the partition's clock-tree views (the top
still reads the placed views with an ideal clock).

Runs 5 and 6
============

A global-route probe on the placed database (three congestion rounds) found
the buses to the crossbar squeezed under the list macros, which the plan puts
west of the sequencer. The list macros moved into the band's east half, past
the northeast partition's pins (``965badc``), and the band grew from 298.62 to
359.10 um for the about 1,200 nets that cross its centre line (``8e15216``):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global-route overflow
     - Worst region
     - Slow setup WNS
   * - plan order, band 298.62 um
     - 54,901
     - under the list macros
     - -0.005 ns (run 4)
   * - list macros east, band 298.62 um
     - 19,766
     - band centre
     - +0.03 ns
   * - list macros east, band 359.10 um
     - 6,845
     - band centre
     - +0.051 ns, TNS 0, fast hold +0.088 ns

Die 3541.44 x 2370.06 um, core 3521.28 x 2347.38 um (1.5001:1). The remaining
overflow at the band's centre is not yet routable and is the next stage's
first question.
