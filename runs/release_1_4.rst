===========
Release 1.4
===========

Release 1.4 is commit ``d348955``. Against release 1.3 it carries the two
RTL repairs of ``b3a7fcd``, the RTL without equal registers of
``fb6530e``, the scan enable timed in ``shift`` mode (``a8a21fc``), the
flow's cell recovery, and the top's ECO changes that the new layout needed
(``runs/equal_registers.rst``, ``runs/partition_antenna.rst``).

How it was built
================

#. In a clean clone with ``build/`` linked to a new folder under
   ``/var/cache``, the partition's build of ``caeaba3`` (a clean build of the
   same partition inputs) was copied in, and ``make bank-gds
   bank-views-final`` kept every partition stage by its key.
#. ``make top-route`` at ``fb6530e`` ran the top's flow through detailed
   routing (611 s to global routing, 11,363 s of detailed routing).
#. Both levels of that build were copied into a new folder under
   ``/var/cache`` for a clone at ``6d1cc2d``, and ``make top-gds`` kept every
   stage up to routing by its key and ran the top's ECO (1,551 s), fill,
   extraction and timing (156 s) and GDS (13 s). The commits between change
   only the ECO's scripts and settings, the current-density check, documents
   and records.
#. The clone was moved to ``d348955``, which only empties
   ``signoff/pending``, and the release runs below were made there.
#. In a second clean clone with an empty ``build/``, ``make bank-gds
   bank-views-final`` at ``46cbf4a`` had rebuilt the partition: its final
   netlist, DEF, abstract and timing views equal the copied ones byte for
   byte, its SPEF equals them apart from the date line, and its GDS differs
   only in the date stamps of its library and structure records
   (``runs/equal_registers.rst``).

The top's rows of ``runs/signoff.csv`` were recorded on the ECO of
``497daf0`` (``a652020``). Every figure that the record compares is within
its tolerance on this build, so no new ``--record`` was run.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Command
     - Wall time
     - Result
   * - ``signoff run signoff/jmem_bank.toml --release``
     - 343 s
     - SIGNOFF PASS, 30 passed, lock and record (19 of 19) compared
   * - ``signoff run signoff/jmem.toml --release``
     - 1,460 s
     - SIGNOFF PASS, 31 passed, lock and record (23 of 23) compared
   * - ``make check-scan check-xprop check-xprop-final check-floorplan-top check-floorplan-bank``
     - 387 s
     - pass: 2 and 10 chains, both netlists, 16 and 10 floorplan items
   * - ``make check-antenna-flat``
     - 1,554 s (deck)
     - PASS, 0 markers on 0 nets, 0 not mapped
   * - ``make check-flat-timing check-flat-timing-kit check-clock-tree``
     - 374 s
     - pass: 4 sessions on each Liberty revision, 2 corners of the tree
   * - ``make check-em report-power instance-counts``
     - 216 s
     - pass: 0 failures at both levels and both rails
   * - ``make handoff check-handoff port-times`` (``HANDOFF_CPUS=9-12 HANDOFF_THREADS=4``)
     - 925 s
     - exit 0: 15 files a level, manifests of commit ``d348955`` with a clean
       tree and both verdicts PASS; 42 sessions passed, no view optimistic
   * - every ``-bad`` target of the own checks below
     - 187 s
     - each fails as it must

The partition's ``--release`` ended before the top's began, so the top's
``power`` check read the partition's own run (44.02 mW for each instance).
The own checks ran beside the top's ``--release`` where they did not need its
results.

Layout
======

The ECO ran on the routed database of ``fb6530e`` as in
``runs/equal_registers.rst``, and gave the same cells but one: the antenna
margin step found ``u_bank0/req_data[77]`` at 212.26 with the partition's
inside ratio added and put ``margin_diode_2`` below its pin. Its net was
routed again, and every routing ended with no violation. The flow's final
timing equals that of the build of ``a652020`` to the picosecond. The top has
32,262 placed cells (32,261 before).

.. list-table:: Instances (``make instance-counts``)
   :header-rows: 1

   * - Class
     - ``jmem_bank``
     - ``jmem``
   * - flops and logic of the RTL
     - 12,879
     - 18,992
   * - repair and hold
     - 2,953
     - 6,051
   * - antenna diodes
     - 141
     - 5,173
   * - clock
     - 847
     - 821
   * - tie
     - 574
     - 885
   * - spare
     - 200
     - 340
   * - placed cells
     - 17,594
     - 32,262

Figures
=======

Sign-off figures of the ``--release`` runs (ns unless stated).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jmem_bank`` 1.3
     - ``jmem_bank`` 1.4
     - ``jmem`` 1.3
     - ``jmem`` 1.4
   * - func setup slow / typ / fast
     - +0.104 / +0.613 / +0.909
     - +0.095 / +0.620 / +0.919
     - +0.401 / +2.135 / +2.820
     - +0.531 / +2.210 / +2.918
   * - hold slow / typ / fast, both modes
     - +0.251 / +0.149 / +0.076
     - +0.248 / +0.140 / +0.079
     - +0.266 / +0.157 / +0.081
     - +0.268 / +0.158 / +0.080
   * - shift setup slow / typ / fast
     - +21.862 / +22.615 / +23.028
     - +19.319 / +21.080 / +22.092
     - +20.223 / +21.551 / +22.197
     - +14.582 / +18.171 / +20.237
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
     - 0
   * - clock latency, skew, port skew
     - 1.888, 0.333, 0.174
     - 2.018, 0.437, 0.256
     - 3.130, 0.573, 0.163
     - 3.459, 0.520, 0.343
   * - clock slew (ps)
     - 63.1
     - 57.4
     - 106.1
     - 115.8
   * - power, IR drop at 1.0 times
     - 43.45 mW, 1.07 mV
     - 44.02 mW, 0.97 mV
     - 204.23 mW, 5.25 mV
     - 207.62 mW, 3.69 mV
   * - DRC, router violations, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - placed cells, utilization
     - 19,654, 56.99%
     - 17,594, 56.32%
     - 35,124, 88.19%
     - 32,262, 88.02%
   * - mutants (%)
     - 100
     - 100
     - 96.7
     - 96.7

Shift setup is lower in release 1.4 at both levels because ``scan_en`` is
timed there (``runs/scan_enable.rst``).

Flat timing (``build/checks/sta/timing_summary.txt`` on the flow's Liberty
0.1.3 and ``build/checks/sta_kit_libs/`` on the kit's 0.1.4) and flat clock
(``make check-clock-tree``)::

  0.1.3  func   slow   setup  0.511   hold 0.248
  0.1.3  func   fast   setup  2.968   hold 0.079
  0.1.3  shift  slow   setup 14.718   hold 0.248
  0.1.3  shift  fast   setup 20.353   hold 0.079
  0.1.4  func   slow   setup  0.257   hold 0.209
  0.1.4  func   fast   setup  2.910   hold 0.049
  0.1.4  shift  slow   setup 14.611   hold 0.209
  0.1.4  shift  fast   setup 20.288   hold 0.051
  clock slow insertion_max 3.708 skew 0.659
  clock fast insertion_max 1.700 skew 0.324

Every TNS is 0 and no net is unannotated. The partition's final timing
(``build/jmem_bank/final_func.rpt``) reads the record macros' read paths at
+0.511 ns (slow) and +5.362 ns (fast), and their inputs' hold at +0.471 ns and
+0.119 ns.

Power at 1.25 times the workload (``make report-power``, reports in
``runs/release_1_4/power/``): the top's worst drop is 4.530 mV (VDD) and
4.606 mV (VSS). The partition's worst is 1.216 mV (VDD), and the top's drop
at a partition's pins plus the partition's own is at most 4.940 mV (VSS,
``u_bank2``). Current density at 1.25 times (``make check-em``) is at most
0.445 of 70% of the DC limit (top VDD Metal1 at (718.52, 1179.36) um), with
0.334 on the top's VSS and 0.344 in the partition.

Own checks::

  SCAN PASS: 2 chains
  SCAN PASS: 10 chains
  XPROP PASS (synthesized and final netlists)
  check-flat-timing: 4 sessions, 0 failures (each revision)
  check-clock-tree: 2 corners, 0 failures
  check-em jmem_bank: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check-em jmem: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check_floorplan: 10 passed, 0 failed
  check-floorplan-top: 16 passed, 0 failed
  check-antenna-flat: PASS, 0 markers on 0 nets (0 crossing, 0 top-only, 0 partition-only), 0 not mapped
  report-power: 0 failures at both levels

Hand-off
========

``make check-handoff`` of the release passed. Worst over both modes and all
three corners (ns), where optimism is the view's slack above flat timing, so
a negative figure means that no port of the group is optimistic. The
per-corner table is ``runs/release_1_4/check_handoff.txt``, and the flat
times at each port group are in ``runs/release_1_4/port_times.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Ports
     - Setup optimism
     - Setup pessimism
     - Hold optimism
     - Hold pessimism
   * - ``jmem``
     - west_inputs
     - 293
     - -0.007
     - +0.078
     - -0.006
     - +0.042
   * - ``jmem``
     - resets
     - 2
     - -0.011
     - +1.387
     - -0.010
     - +0.509
   * - ``jmem``
     - west_outputs
     - 2
     - -0.047
     - +0.110
     - -0.007
     - +0.010
   * - ``jmem``
     - east_outputs
     - 198
     - -0.020
     - +0.060
     - -0.007
     - +0.054
   * - ``jmem``
     - east_inputs
     - 1
     - -0.008
     - +0.010
     - -0.006
     - +0.007
   * - ``jmem``
     - axi_inputs
     - 53
     - -0.008
     - +0.310
     - -0.006
     - +0.306
   * - ``jmem``
     - axi_outputs
     - 39
     - -0.043
     - +0.107
     - -0.007
     - +0.010
   * - ``jmem``
     - test_inputs
     - 11
     - -0.037
     - +0.153
     - -0.023
     - +0.272
   * - ``jmem``
     - test_outputs
     - 10
     - -0.015
     - +0.119
     - -0.007
     - +0.081
   * - ``jmem_bank``
     - control_inputs
     - 12
     - -0.026
     - +0.040
     - -0.018
     - +0.028
   * - ``jmem_bank``
     - request_inputs
     - 274
     - -0.026
     - +0.049
     - -0.018
     - +0.031
   * - ``jmem_bank``
     - acknowledge_outputs
     - 5
     - -0.055
     - +0.118
     - -0.026
     - +0.030
   * - ``jmem_bank``
     - return_outputs
     - 184
     - -0.055
     - +0.130
     - -0.026
     - +0.030
   * - ``jmem_bank``
     - test_inputs
     - 3
     - -0.026
     - +0.030
     - -0.018
     - +0.025
   * - ``jmem_bank``
     - test_outputs
     - 2
     - -0.055
     - +0.125
     - -0.026
     - +0.030

No port of any group is optimistic. The reset ports keep the largest
pessimism (1.387 ns at the slow corner in ``func`` mode), since one view
serves both modes.

Every ``-bad`` input of the own checks, run on the release build:

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Result
   * - ``check-scan-bad``
     - 19 s
     - fails, as it must
   * - ``check-xprop-bad``
     - 19 s
     - fails, as it must
   * - ``check-flat-timing-bad``
     - 49 s
     - fails, as it must
   * - ``check-clock-tree-bad``
     - 50 s
     - fails, as it must
   * - ``check-em-bad``
     - 33 s
     - fails, as it must
   * - ``check-floorplan-top-bad``, ``check-floorplan-bank-bad``
     - 6 s, 11 s
     - fail, as they must (``the chains hold 1007 of 2000 scan flops``)

``check-antenna-flat-bad`` and ``bank-views-bad`` were not run on this build.
