===========
Release 1.1
===========

Release 1.1 is commit ``0676aee``. It carries the hand-off views that are
never optimistic, the min views in the top's hold repair, the partition
abstract's antenna values with the copy that the top's repair reads, the ECO
antenna loop, and the west channel's supply straps across the band
(``runs/views_antenna.rst``, ``runs/grid_west.rst``).

The build was made in a clone beside the locked limits, with ``build/`` linked
to a new, empty folder under ``/var/cache``, and ``make signoff`` was started at
``a211757``. During the partition's detailed routing the clone was moved to
``0676aee``, which changes only the top's grid scripts (``flow/top/pdn.tcl``,
``flow/top/pdn_vias.tcl``) and documents. Every stage is keyed by the content of
its inputs, and the partition's inputs are the same at both commits, so the
build is that of ``0676aee``. Nothing was built or copied into ``build/``
beforehand.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Command
     - Wall time
     - Result
   * - ``make signoff``
     - 12,412 s
     - exit 2: both levels SIGNOFF PASS (30 and 31 checks, lock compared),
       power report passes, own checks pass except ``check-antenna-flat``
       (one top-only net, below)
   * - ``signoff run signoff/jmem_bank.toml --release``
     - 398 s
     - SIGNOFF PASS, 30 passed, lock and record (19 of 19) compared
   * - ``signoff run signoff/jmem.toml --release``
     - 868 s
     - SIGNOFF PASS, 31 passed, lock and record (23 of 23) compared
   * - ``make handoff`` (``HANDOFF_CPUS=0-3 HANDOFF_THREADS=4``)
     - 340 s
     - exit 0, 15 files a level, manifests of commit ``0676aee`` with both
       verdicts PASS
   * - ``make check-handoff`` (same settings)
     - 181 s
     - passed (42 sessions), no view optimistic
   * - ``make port-times``
     - 73 s
     - exit 0, ``runs/release_1_1/port_times.rst``
   * - ``make instance-counts``
     - 4 s
     - partition 19,654 cells (12,859 of the design), top 35,106 (18,779)

``make signoff`` ran the partition's flow and views (51 minutes, of which
detailed routing 899 s and the ECO 1,412 s), the top's flow to GDS (92
minutes, of which detailed routing 4,296 s and the ECO 721 s), the partition's
sign-off (10 minutes), the top's (32 minutes), and the own checks and the power
report (22 minutes, of which the flat antenna deck 775 s). The two
``--release`` runs ran beside it once each level's sign-off had ended. A first
``make handoff`` started before the sign-off reports existed, so its manifests
named no verdict and ``check-handoff`` failed on that alone. Both were run
again after ``make signoff``, and only those runs are counted.

Layouts
=======

The partition is the layout of the development build of ``cf7b44b``: its final
netlist and DEF are identical. Against release 1.0 it adds the two diodes at
the record macros' ``A_ADDR[7]`` pins (19,654 cells against 19,652). Its
Liberty views differ from that build's, because the min views changed in
``be56dce``.

The top was placed, repaired and routed anew on the min views and the repair
abstract: 35,106 cells against 35,678 at release 1.0, of which 1,049 are hold
delay cells (``sg13g2_dlygate4sd3_1``, 706 at release 1.0) and 5,405 antenna
diodes (6,297). Global routing ended with no overflow and
detailed routing with no violation.

Figures
=======

Sign-off figures of ``make signoff`` against release 1.0 (ns unless stated).
A figure in bold is more than 10 ps below release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jmem_bank`` 1.0
     - ``jmem_bank`` 1.1
     - ``jmem`` 1.0
     - ``jmem`` 1.1
   * - func setup slow / typ / fast
     - +0.104 / +0.613 / +0.908
     - +0.104 / +0.613 / +0.909
     - +0.371 / +2.115 / +2.819
     - +0.402 / +2.136 / +2.820
   * - func hold slow / typ / fast
     - +0.251 / +0.149 / +0.076
     - +0.251 / +0.149 / +0.076
     - +0.275 / +0.159 / +0.081
     - +0.266 / +0.156 / +0.082
   * - shift setup slow / typ / fast
     - +21.864 / +22.616 / +23.029
     - +21.862 / +22.615 / +23.028
     - +20.127 / +21.538 / +22.325
     - **+20.055 / +21.497 / +22.225**
   * - shift hold slow / typ / fast
     - +0.251 / +0.149 / +0.076
     - +0.251 / +0.149 / +0.076
     - fast +0.081
     - +0.266 / +0.156 / +0.082
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
     - 0
   * - clock latency, skew, port skew
     - 1.888, 0.333, 0.174
     - 1.888, 0.333, 0.174
     - 3.285, 0.615, 0.327
     - 3.134, 0.553, 0.161
   * - clock slew (ps)
     - 63.4
     - 63.1
     - 104.7
     - 106.1
   * - IR drop at 1.0 times (mV)
     - 1.07 at 43.45 mW
     - 1.07 at 43.45 mW
     - 9.75 at 204.23 mW
     - 5.25 at 204.24 mW
   * - DRC, router violations, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - placed cells, utilization
     - 19,652, 56.99%
     - 19,654, 56.99%
     - 35,678, 88.18%
     - 35,106, 88.18%
   * - mutants (%)
     - 100
     - 100
     - 96.7
     - 96.7

Flat timing (``build/checks/sta/timing_summary.txt`` on the flow's Liberty
0.1.3 and ``build/checks/sta_kit_libs/`` on the kit's 0.1.4), release 1.0 in
parentheses::

  0.1.3  func   slow   setup  0.366 (0.367)   hold 0.251 (0.251)
  0.1.3  func   fast   setup  2.839 (2.845)   hold 0.069 (0.069)
  0.1.3  shift  slow   setup 20.041 (20.103)  hold 0.251 (0.251)
  0.1.3  shift  fast   setup 22.299 (22.245)  hold 0.069 (0.069)
  0.1.4  func   slow   setup  0.211 (0.211)   hold 0.214 (0.214)
  0.1.4  func   fast   setup  2.798 (2.803)   hold 0.038 (0.024)
  0.1.4  shift  slow   setup 19.887 (19.952)  hold 0.214 (0.214)
  0.1.4  shift  fast   setup 22.233 (22.195)  hold 0.038 (0.023)
  clock slow insertion_max 3.554 skew 0.596 (0.654)
  clock fast insertion_max 1.624 skew 0.294 (0.329)

Every TNS is 0 and no net is unannotated.

Power at 1.25 times the workload (``make report-power``, reports in
``runs/release_1_1/power/``): top worst 6.245 mV (VDD) and 6.562 mV (VSS),
against 11.397 and 12.184 mV at release 1.0. The partition's worst is 1.337 mV
(VDD), and the top's drop at a partition's pins plus the partition's own is at
most 5.028 mV (VDD, ``u_bank2``), against 4.816 mV. Tap currents at 1.0 times
are 170.20 mA (VDD) and 170.18 mA (VSS). Current density at 1.25 times
(``make check-em``) is at most 0.525 of 70% of the DC limit (top VDD Metal1 at
(358.01, 1179.36) um), against 0.751, with 0.378 on the top's VSS and 0.312 in
the partition.

Own checks of ``make signoff``::

  SCAN PASS: 2 chains
  SCAN PASS: 10 chains
  XPROP PASS (synthesized and final netlists)
  check-flat-timing: 4 sessions, 0 failures (each revision)
  check-clock-tree: 2 corners, 0 failures
  check-em jmem_bank: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check-em jmem: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check-floorplan-top: 16 passed, 0 failed
  check-antenna-flat: FAIL, 12 markers on 1 nets (0 crossing, 1 top-only, 0 partition-only), 0 not mapped
  report-power: 0 failures at both levels

Flat antenna check
==================

The deck ran 775 s on the merged top GDS (2 threads). No net that crosses a
partition edge and no partition net breaks the rule, where release 1.0 had one
of each. One net of the top's own logic does::

  ANTENNA FAIL: top-only net u_list_mem/net15067 at Metal4, Ant.b_Metal4 ratio 200.2, gates u_list_mem/place15068/A
    per layer: m1_ratio 0.6 m2_ratio 0.7 m3_ratio 198.1 m4_ratio 0.7

The net runs from ``place15069`` (``sg13g2_buf_2``) up to Metal5 and down to
``place15068/A`` on a 198 um run of Metal3, so its driver joins only at
Metal5. ``check_antennas -net u_list_mem/net15067 -verbose`` on the final
database gives a cumulative ratio of 199.57 at Metal4 against 200, so the
ECO's final check passed it, while the deck measures 200.2. The two differ by
0.3% on the same wires.

``repair_antennas -ratio_margin`` does not help here. A first trial on a copy
of the release build ran the ECO's repair rounds with a margin of 5. The net kept
199.57 and the flat check failed on it again at 200.2. On that trial's final
database, ``repair_antennas`` found no violation at margins of 5 and 20, so its
margin does not reach a cumulative ratio. After the release, both ECO scripts source
``flow/top/antenna_margin.tcl``, which puts a diode beside every cell input whose
cumulative ratio comes within 5% of the rule and routes its net again.
A second trial on a copy of the release build, with the ECO stages run again from the
release's routed database (``make top-gds``, the hook comment of
``flow/top/global_route.tcl`` kept at ``0676aee`` so that global and detailed
routing were reused), added 7 such diodes in the first ECO session and none in
the hold sessions (``u_list_mem/place15068/A`` at 199.57 among them, the others
between 191.77 and 195.73). ``make check-antenna-flat`` on that copy then
passed: ``check-antenna-flat: PASS, 0 markers on 0 nets`` (deck 735 s). The
flow's own slack moved from +0.402 to +0.390 ns (``func`` setup, slow) and was
otherwise unchanged. That copy was not signed off.
The item stands in ``signoff/pending`` as the own miss
``check-antenna-flat`` until a release carries the fix.

Shift-mode setup
================

The top's shift-mode setup is 72, 41 and 100 ps below release 1.0's at the
slow, typical and fast corners. Its worst path is the same at both releases:
from a select register of the east skid buffer (``u_out/ready_q`` at 1.0,
``u_out/shown`` at 1.1, each an ``sg13g2_sdfrbpq_1`` loaded with 80 fF)
through the select logic and four ``sg13g2_buf_1`` stages to the
``nbr_data`` output multiplexers, against the 16 ns output
delay of the 40 ns shift clock. The tree of ``buf_1`` stages (0.42 to 0.48 ns
each) comes from the placement's design repair, and its delay and the launch
register's clock arrival move from one placement to the next (1.0: data path
3.711 ns, launch clock 3.031 ns; 1.1: 3.768 ns and 3.088 ns). In ``func`` mode
the same ports hold about 1.2 ns, so no setup repair reaches this tree. It
was not fixed in this release. The flat shift setup on both Liberty revisions
moved the same way at the slow corner (62 and 65 ps).

View comparison
===============

``make check-handoff`` of the release, worst over both modes and all three
corners (ns). Optimism is the view's slack above flat timing, so a negative
figure means that no port of the group is optimistic. Before is the single
view of release 1.0, judged by the same comparison (``runs/views_antenna.rst``).
The per-corner table is ``runs/release_1_1/check_handoff.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Ports
     - Setup, 1.0
     - Hold, 1.0
     - Setup, 1.1
     - Hold, 1.1
     - Largest pessimism, 1.1
   * - ``jmem``
     - west_inputs
     - 293
     - +0.155
     - +0.583
     - -0.008
     - -0.005
     - 0.132 setup
   * - ``jmem``
     - east_outputs
     - 198
     - +0.055
     - +2.546
     - -0.021
     - -0.008
     - 0.057 setup
   * - ``jmem``
     - east_inputs
     - 1
     - +0.049
     - +0.289
     - -0.009
     - -0.007
     - 0.014 setup
   * - ``jmem``
     - west_outputs
     - 2
     - -0.007
     - +0.015
     - -0.047
     - -0.008
     - 0.112 setup
   * - ``jmem``
     - axi_inputs
     - 53
     - +0.199
     - +0.392
     - -0.008
     - -0.005
     - 0.278 (clock reconvergence through the ``aclk`` gate)
   * - ``jmem``
     - axi_outputs
     - 39
     - +0.001
     - +0.012
     - -0.044
     - -0.008
     - 0.105 setup
   * - ``jmem``
     - resets
     - 2
     - +1.308
     - +0.634
     - -0.014
     - -0.010
     - 1.490 setup, ``func`` (one view serves both modes)
   * - ``jmem``
     - test_inputs
     - 10
     - +0.112
     - +0.560
     - -0.047
     - -0.026
     - 0.351 hold
   * - ``jmem``
     - test_outputs
     - 10
     - +0.108
     - -0.014
     - -0.011
     - -0.008
     - 0.111 setup
   * - ``jmem_bank``
     - request_inputs
     - 274
     - +0.041
     - +0.339
     - -0.028
     - -0.019
     - 0.049 setup
   * - ``jmem_bank``
     - control_inputs
     - 12
     - +0.038
     - +0.319
     - -0.028
     - -0.019
     - 0.047 setup
   * - ``jmem_bank``
     - return_outputs
     - 184
     - +0.008
     - +0.031
     - -0.057
     - -0.028
     - 0.135 setup (port load in the table)
   * - ``jmem_bank``
     - acknowledge_outputs
     - 5
     - +0.011
     - +0.019
     - -0.056
     - -0.028
     - 0.119 setup
   * - ``jmem_bank``
     - test_inputs
     - 2 to 3
     - +0.083
     - +0.290
     - -0.028
     - -0.020
     - 0.043 setup
   * - ``jmem_bank``
     - test_outputs
     - 2
     - +0.011
     - +0.024
     - -0.056
     - -0.028
     - 0.118 setup

Every pessimism over 50 ps has its cause in the judge's table, which the run
printed with each such group.

Bad inputs of the own checks
============================

Each ``-bad`` target was run in the release clone on the release build after
``make signoff``, and each exited 0, that is, its check failed on the planted
fault as it must.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Target
     - Wall time
     - Line that the check printed on the bad input
   * - ``check-scan-bad``
     - 7 s
     - ``SCAN FAIL: jmem_bank`` (a cut chain)
   * - ``check-xprop-bad``
     - 11 s
     - ``XPROP FAIL: unknown control outputs or a stalled run`` (a broken ``s_axil_bvalid``)
   * - ``check-flat-timing-bad``
     - 30 s
     - ``FLAT TIMING FAIL: func_slow: setup slack -7.135 ns`` (a 2 ns clock)
   * - ``check-clock-tree-bad``
     - 31 s
     - ``CLOCK TREE FAIL: slow: skew 2.837 ns, limit 0.7 ns`` (a delayed partition clock)
   * - ``check-em-bad``
     - 20 s
     - ``EM FAIL: jmem_bank: VDD Via4: 430 vias above 70% of the limit`` (currents a hundred times over, and a via line without a via)
   * - ``check-floorplan-top-bad``
     - 4 s
     - ``FLOORPLAN TOP FAIL: channel between NW and NE 59.84 um, more than 40 um``
   * - ``check-floorplan-bank-bad``
     - 9 s
     - ``FLOORPLAN FAIL: the chains hold 1003 of 1980 scan flops``
   * - ``bank-views-bad``
     - 137 s
     - ``VIEWS FAIL: ... has port wr_finished, which the RTL lacks``, and the pin, outline and missing-port faults
   * - ``report-power-bad``
     - 219 s
     - ``POWER FAIL: jmem VSS: sum over 24 mV at u_bank0``, and the truncated, shortened and missing files
   * - ``check-antenna-flat-bad``
     - 39 s
     - ``ANTENNA FAIL: crossing net net17821 (partition pin u_bank2/req_data[164]) at Metal3, Ant.b_Metal3 ratio 290.5``; by hand 288.8 cumulative at Metal3 without ``partition_diode_2673``
   * - ``check-handoff-bad``
     - 176 s
     - ``HANDOFF FAIL: jmem func fast east_outputs nbr_valid: setup slack from the view optimistic by 0.030 ns`` (one arc made 50 ps faster), with the other planted faults; "the check failed on every fault"

Files
=====

``runs/release_1_1/`` holds copies of generated files of the release build:
the power reports and drop maps (``checks/power/power_report.tcl``, ``make
report-power``), the hand-off manifests of both levels
(``flow/handoff/manifest.py``, ``make handoff``) and the summary of ``make
check-handoff`` (``flow/handoff/judge.py``).

Not run
=======

``make model`` is outside ``make signoff`` and was not run. ``make
port-times`` was not run on this release.
