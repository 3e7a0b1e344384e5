=============
Cell recovery
=============

Release 1.3 placed 113,740 standard cells against a plan of 77,000, while the
RTL's own flops and logic come to 70,215. Three classes of the excess came
from stock settings or from choices made before the present checks existed:
15,227 tie cells, about 5,400 antenna diodes beside the partitions' edges at
the top, and 18,196 repair and hold cells that had never been split by what
they fix. This record covers the flow changes that take them back, the spare
cells that go in at the same time, the join of the top's TopMetal1 straps, and
the development build of the resulting flow.

Shared ties
===========

``repair_tie_fanout`` runs inside the floorplan step, before any cell has a
location, and must run before ``remove_buffers``, so it stays there and gives
every constant pin a tie of its own. The partition's outline is sized with
those ties and does not change. After global placement and the scan stitch,
``flow/common/tie_merge.tcl`` takes every load of every tie (flop reset pins,
the record and list macros' bit-mask, BIST and delay pins, the spare cells'
inputs) and groups them by location. A group closes at eight loads, the
Liberty's ``default_max_fanout``, or when a load would lie more than 30 um
(Manhattan) from the group's centre. The tie's own drain is a diode on every
layer of its net, so the net's length sets no antenna ratio, and eight loads
within that reach stay near 100 fF, a third of what a drive-1 gate may carry
(``flow/common/ties.tcl``). A tie that drives an output port stays as it is.

The first placement with shared ties (development build, ``35bd153``) left
227 loads of the partition beyond the 40 um that the final check allows. The
detailed placer moved flops by up to 20 um, and pushed ties that sat on a
macro's pin line out of the macro's blockage. Two changes followed
(``e8505c2``). A macro pin's distance to the edge of its blockage now counts
against the group's reach, and after detailed placement
``flow/common/tie_place.tcl`` moves each shared tie to the point with the
least worst-case distance to its loads and legalizes the ties alone, with
every other cell held, then marks them FIRM. Loads still beyond the reach get
a tie of their own. On the next placement every load was within reach, with
one tie split off.

Two faults of the first builds were found by sign-off on the partition and
fixed. The tie's instance and net had one name, which Yosys refuses in a
netlist (gate simulation, equivalence and power failed) and which the
parasitics check read as 465 nets without parasitics; the net now has the
suffix ``_net`` (``32fe502``). A tie split off after legalization was named
after the whole counter dictionary, which the SPEF reader refused (``59fb928``).

The final stage of each level checks the result (``flow/common/tie_check.tcl``):
every tie drives at most eight loads, every load lies within 40 um of its tie,
and every pin tied at the floorplan is still on a tie of its polarity, so no
tied pin has moved to a functional net or a supply. ``make check-ties-bad``
moves one tie 100 um away, hangs ten loads on another and moves one tied pin
to a functional net, and the check must name all three.

Spare cells
===========

``flow/common/spare_cells.tcl`` runs first in the hook after global
placement, before the chains are stitched. The groups stand on a grid over the
level's logic area, each a scan flop, a 2-input mux, a buffer, two NAND2, two
NOR2, two inverters and the level's most common other gate (``xnor2`` in the
partition, ``a22oi`` at the top), 20 groups in the partition and 34 in the
top's band, about 1% of each level's cells. Every spare cell is FIRM and named
``spare_NN_kind``, and the gates are dont-touch, so that no repair step
resizes or removes them. The flop is clocked from ``clk``, its scan enable
hangs on a ``scan_en`` branch, and the stitch takes it into its chain, so that
full scan holds. Only D and the reset are tied. The integration notes list
the groups.

A trial build of the spare cells alone, on ``62c45ee`` with one tie a pin
(``/var/cache/jmem-spare``), passed these checks. The partition was built to
GDS and signed off with every check passing but ``record``, equivalence,
structure, clocks and gate simulation among them. ``make check-floorplan-bank``
and ``make check-floorplan-top`` passed on the placed levels (partition placed
at 54.12% without shared ties). ``make check-scan`` passed on netlists written
from the partition's clock-tree database and the top's placement, with chains
of 1,000 and 1,000 flops in the partition and 1,924 and 1,925 at the top, and
``check-xprop-final`` passed on the same netlists. ``make check-scan-bank``
passed on the partition's final netlist. ``make check-flat-timing`` and ``make
check-clock-tree`` passed with release 1.3's top over the new partition, flat
skew 0.622 ns at the slow corner (release 1.3: 0.614). The top went only to
global routing there.

The first build with spares showed a fault that sign-off's parasitics check
caught: two tie nets of the partition's spare groups, each with eight inputs
over the group's three rows, were extracted in two parts, so two inputs read
as open although LVS passed. Their routes had collinear Metal2 segments across
the rows, and routing those nets again repaired one of the two. The tie
grouping now keeps a spare group's inputs to one row a tie.

Antenna diodes at the partition edge
====================================

The top no longer places a diode beside every partition input and every gate
that a partition output drives (``9f29ec2``). Diodes now come only from
``repair_antennas`` on the repair abstract, whose partition pins carry the
antenna values of the routed partition, and from the margin step for cell
inputs within 5% of the rule. ``make check-antenna-flat`` judges the merged
layout. Its bad input now removes the diodes that the top's repair gave a
partition input's net (``ANTENNA_*``).

On the development build of ``8bdbf95`` the top's detailed routing then needed
every antenna round (370, 76 and 58 diodes), took 8,635 s against 4,177 s,
and left 16 nets over the rule to the ECO. ``e8e308b`` places the edge diodes
again, as release 1.3 does, and the bad input deletes them again
(``partition_diode_*``). Taking them out waits for a repair at global routing
that leaves the detailed router nothing to do.

Repair and hold cells
=====================

``make repair-classes`` splits each level's repair and hold cells by the step
that made them and by the worst path through each (``runs/repair_classes.rst``).
Three causes were taken up:

- the partition's ECO buffered 55 record macro read pins twice, once in its
  limit loop and again in its loop for macro pins near their limits, since the
  first buffer gives the pin a new net (``3f223c3``);
- at the top, timing-driven placement put a stronger buffer right behind 270
  input port buffers; the port buffer now takes that buffer's master and the
  second buffer goes (``3f223c3``, ``cc22e51``);
- the partition's ECO repairs hold with the smallest delay cell and buffers
  only. A trial that allowed every delay cell with 0.3 ns of setup kept
  (``dbd85f0``) left 226 endpoints to the mend step, and the flow's fast hold
  fell from +0.076 to -0.000 ns, so it was taken back (``cc22e51``).

The top's hold cells placed at clock-tree time on placement parasitics (651
that could go together, most on ``ret_data`` into the reorder buffer) were not
changed.

Development builds
==================

Two development builds ran, each from the stages of the release 1.3 build
that its changes left alone (the keys kept synthesis and floorplan). The first
(``/var/cache/jmem-dev8``) has the flow of ``8bdbf95``: both levels with
shared ties, spare cells, the two buffer fixes and, at the top, the joined
straps and no partition-edge diodes. The second (``/var/cache/jmem-dev9``)
rebuilt only the partition with the flow of ``2a1ff76``, the spare inputs
tied a row at a time and the ties placed to 35 um. Sign-off ran on both
partitions. The first build's top was still in detailed routing when this
record was written, so no figure of the top below comes from its final
layout.

.. list-table:: Partition sign-off (``signoff run signoff/jmem_bank.toml``)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``8bdbf95``
     - ``2a1ff76``
   * - func setup, slow / typ / fast (ns)
     - +0.104 / +0.613 / +0.909
     - +0.094 / +0.622 / +0.921
     - +0.095 / +0.620 / +0.919
   * - func hold, slow / typ / fast (ns)
     - +0.251 / +0.149 / +0.076
     - +0.237 / +0.135 / +0.057
     - +0.248 / +0.140 / +0.079
   * - shift setup, slow / typ / fast (ns)
     - +21.862 / +22.615 / +23.028
     - +21.396 / +22.361 / +22.896
     - +21.783 / +22.596 / +23.049
   * - clock latency, skew (ns)
     - 1.888, 0.333
     - 1.882, 0.330
     - 2.018, 0.437
   * - drop at the workload power, VDD (mV)
     - 1.07
     - 1.48
     - 0.97
   * - workload power (mW)
     - 43.45
     - 43.65
     - 44.02
   * - utilization of the core, routed
     - 56.99%
     - 56.11%
     - 56.32%
   * - placed utilization (floorplan check)
     - 53.77%
     - not run
     - not run
   * - verdict
     - PASS
     - FAIL: parasitics (two spare tie nets in two parts), record
     - FAIL: record

The partition's placed utilization was 52.71% with shared ties and without
spare cells (``e8505c2``), against 53 +/- 1.5%.

.. list-table:: Final cells of the partition by class (``instance_count.tcl``)
   :header-rows: 1

   * - Class
     - Release 1.3
     - ``8bdbf95``
     - ``2a1ff76``
   * - tie
     - 2,808
     - 548
     - 574
   * - antenna
     - 199
     - 140
     - 141
   * - repair
     - 3,014
     - 2,763
     - 2,953
   * - clock
     - 774
     - 827
     - 847
   * - spare
     - 0
     - 200
     - 200
   * - flop and logic
     - 12,859
     - 12,887
     - 12,879
   * - cells without fill and decap
     - 19,654
     - 17,365
     - 17,594

The final check of the ties passed on ``2a1ff76``: 574 ties, at most eight
loads each, every load within 40 um, and the 2,808 pins tied at the floorplan
still tied. ``make check-ties-bad-bank`` on that partition named all three
planted faults. The record macros' read paths hold +0.511 / +5.362 ns and
their inputs +0.471 / +0.119 ns of hold at the slow and fast corners (flow's
final timing), against +0.463 / +5.323 and +0.546 / +0.122 ns on release 1.3.

The top of the first build, on that build's partition, up to global routing:

.. list-table:: Top cells by class at global routing (``instance_count.tcl`` on ``grt.odb``)
   :header-rows: 1

   * - Class
     - Release 1.3
     - ``8bdbf95``
   * - tie
     - 3,995
     - 832
   * - antenna
     - 5,334
     - 224
   * - repair
     - 6,104
     - 5,765
   * - clock
     - 786
     - 801
   * - spare
     - 0
     - 340
   * - flop and logic
     - 18,779
     - 18,775
   * - cells without fill and decap
     - 34,998
     - 26,737

Global routing of that top ended without overflow (29.08% of the resources,
3,981,672 um). The buffers behind 266 input port buffers were merged into them
(``FLW-0944``). Detailed routing then needed every antenna round that the flow
allows: ``repair_antennas`` after the first routing put in 370 diodes, then 76
and 58, and the fourth routing ended with 16 nets still over the rule, which
the ECO's own antenna rounds then take up. Release 1.3's routing put in 65 and
then 3 and was clean after its third. The top's routing stage took 8,635 s
(release 1.3: 4,177 s), and its ECO was running when this record was written.
The partition-edge diodes had kept those nets within the rule. Why the repair
at global routing, which put in 224 diodes, leaves so many nets to detailed
routing is not found yet.

What stays open
===============

- The top has not reached its final layout with these changes, so its
  sign-off, the flat checks (timing, clock skew, antenna on the merged GDS),
  IR and EM with the joined straps, and ``make check-ties-bad-top`` have not
  run. The antenna bad input now removes ``ANTENNA_*`` diodes and has not run
  either.
- On ``2a1ff76`` the partition's clock insertion at the slow corner is 1.745
  to 2.388 ns (release 1.3: 1.628 to 2.149), its sign-off skew 0.437 ns (0.333)
  and its workload power 44.02 mW (43.45), with 17 clock buffers that the ECO
  put on early capture registers of ``u_pred/align_clk`` (none on ``8bdbf95``).
  The partition of ``8bdbf95`` (latency 1.882 ns, skew 0.330) and the spare
  cells' trial partition (1.861 ns, 0.312) hold release 1.3's figures with
  the same spare flops. The partition built again at ``80cefce``, whose
  partition inputs equal ``2a1ff76``'s, gives the same figures to the
  picosecond, so the result repeats. Its late arrivals at the slow corner, by
  clock gate (an own STA script on ``final.odb`` with the final SPEF, not
  committed), place the three gated trees of ``u_port`` in the logic region
  (capture, entry 0 and entry 1, 351 registers) at 2.310 to 2.388 ns, while
  every other group lies between 1.929 and 2.255 ns. The tree builder
  balances a clock gate's input with the other sinks and not the tree below
  it, so those three trees set the spread. The cause of the change from
  ``8bdbf95`` is not found beyond that. Spare flops hang on the tree wherever the
  tree builder put them, 14 of 20 on upper branch nets in the trial build.
- Partition func setup at the slow corner is 9 to 10 ps below release 1.3's,
  at the 10 ps bound. The worst path is a request input whose capture
  register's clock arrives 0.21 ns ahead of the mean port-register arrival.
- The top's hold cells placed at clock-tree time (651 that could go together,
  ``runs/repair_classes.rst``) and the partition's stacked ECO hold cells
  remain; the one trial on the latter failed.
- ``runs/signoff.csv`` still holds release 1.3's figures. A build of the final
  flow and ``signoff run --record`` at both levels come before release 1.4.
