===========
Release 1.2
===========

Release 1.2 is commit ``38b1f27``. Against release 1.1 it changes only the
top's ECO. Two shift-mode setup steps are added (``runs/shift_setup.rst``), and
the diodes at cell inputs within 5% of the antenna rule come into a release
(``flow/top/antenna_margin.tcl``, ``d0c6d30``). The partition was built anew,
and its final netlist, DEF, abstract and slow view are byte for byte those of
release 1.1 (``cmp``).

How it was built
================

The build was made in a clone beside the locked limits, with ``build/`` linked
to a new, empty folder under ``/var/cache``. Nothing was built or copied into
``build/`` beforehand.

#. ``make bank-gds bank-views-final`` at ``d0c6d30`` built the partition
   (2,554 s).
#. ``make signoff`` was started at ``6668cba``. It kept the partition by its
   keys and ran the top's flow through detailed routing (4,241 s).
#. That run was stopped once the top's routing had ended, because its ECO
   still named a fast-corner setup session that stops with ``RSZ-0074``. The
   clone was moved to ``38b1f27``, and ``make signoff`` was started again
   (5,143 s). The commits between them change only ``flow/top/top.mk``'s ECO
   session list, ``flow/top/eco.tcl`` and documents. Every stage up to
   routing was kept by its key, and the ECO and all later stages ran anew.

Stage keys hash the content of their inputs, so the build is that of
``38b1f27``. The three parts took 11,938 s in all.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Command
     - Wall time
     - Result
   * - ``make signoff`` (second part)
     - 5,143 s
     - exit 0: both levels SIGNOFF PASS (30 and 31 checks, lock compared),
       every own check and the power report pass
   * - ``signoff run signoff/jmem_bank.toml --release``
     - 320 s
     - SIGNOFF PASS, 30 passed, lock and record (19 of 19) compared
   * - ``signoff run signoff/jmem.toml --release``
     - 906 s
     - SIGNOFF PASS, 31 passed, lock and record (23 of 23) compared
   * - ``make handoff`` (``HANDOFF_CPUS=0-3 HANDOFF_THREADS=4``)
     - 336 s
     - exit 0, 15 files a level, manifests of commit ``38b1f27`` with both
       verdicts PASS
   * - ``make check-handoff`` (same settings)
     - 192 s
     - passed (42 sessions), no view optimistic
   * - ``make port-times``
     - 78 s
     - exit 0, ``runs/release_1_2/port_times.rst``
   * - ``make instance-counts``
     - under 10 s
     - partition 19,654 cells (12,859 of the design), top 35,132 (18,779)

The top's ECO took 1,188 s of the second part, and the flat antenna deck
867 s. The two ``--release`` runs ran beside ``make signoff`` once each
level's sign-off had ended. A first ``make port-times`` ran before ``make
handoff`` and failed on the missing netlist, and one started by hand beside
the scripted run shared its folder and failed too. Only the scripted run after
``make handoff`` counts.

Layout
======

The top's ECO ran, in order, on the routed database. Its first session found
the same shift slack there as on release 1.1's (20.053 ns).

* The shift-mode setup session at the slow corner sized 34 cells up. Its
  slack before routing went from 20.053 to 20.456 ns.
* The func session added the same three clock leaf buffers as release 1.1,
  ten buffers on the scan trunk nets, 22 hold buffers and one upsized cell,
  and seven diodes at cell inputs between 191.77 and 199.57 of the antenna
  rule.
* The hold sessions added 12 buffers (``func``, fast) and none (``shift``,
  fast).

The top has 35,132 placed cells against 35,106 at release 1.1. Detailed
routing ended with no violation.

Figures
=======

Sign-off figures of ``make signoff`` (ns unless stated). A figure in bold is
more than 10 ps worse than release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jmem_bank`` 1.0
     - ``jmem_bank`` 1.2
     - ``jmem`` 1.0
     - ``jmem`` 1.1
     - ``jmem`` 1.2
   * - func setup slow / typ / fast
     - +0.104 / +0.613 / +0.908
     - +0.104 / +0.613 / +0.909
     - +0.371 / +2.115 / +2.819
     - +0.402 / +2.136 / +2.820
     - +0.443 / +2.131 / +2.817
   * - func hold slow / typ / fast
     - +0.251 / +0.149 / +0.076
     - +0.251 / +0.149 / +0.076
     - +0.275 / +0.159 / +0.081
     - +0.266 / +0.156 / +0.082
     - +0.266 / +0.157 / +0.081
   * - shift setup slow / typ / fast
     - +21.864 / +22.616 / +23.029
     - +21.862 / +22.615 / +23.028
     - +20.127 / +21.538 / +22.325
     - +20.055 / +21.497 / +22.225
     - +20.222 / +21.565 / **+22.242**
   * - shift hold slow / typ / fast
     - +0.251 / +0.149 / +0.076
     - +0.251 / +0.149 / +0.076
     - fast +0.081
     - +0.266 / +0.156 / +0.082
     - +0.266 / +0.157 / +0.081
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock latency, skew, port skew
     - 1.888, 0.333, 0.174
     - 1.888, 0.333, 0.174
     - 3.285, 0.615, 0.327
     - 3.134, 0.553, 0.161
     - 3.163, 0.578, 0.162
   * - clock slew (ps)
     - 63.4
     - 63.1
     - 104.7
     - 106.1
     - 106.1
   * - IR drop at 1.0 times (mV)
     - 1.07 at 43.45 mW
     - 1.07 at 43.45 mW
     - 9.75 at 204.23 mW
     - 5.25 at 204.24 mW
     - 5.25 at 204.24 mW
   * - DRC, router violations, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - placed cells, utilization
     - 19,652, 56.99%
     - 19,654, 56.99%
     - 35,678, 88.18%
     - 35,106, 88.18%
     - 35,132, 88.19%
   * - mutants (%)
     - 100
     - 100
     - 96.7
     - 96.7
     - 96.7

Flat timing (``build/checks/sta/timing_summary.txt`` on the flow's Liberty
0.1.3 and ``build/checks/sta_kit_libs/`` on the kit's 0.1.4) and flat clock
(``make check-clock-tree``), release 1.0 in parentheses::

  0.1.3  func   slow   setup  0.366 (0.367)   hold 0.251 (0.251)
  0.1.3  func   fast   setup  2.854 (2.845)   hold 0.069 (0.069)
  0.1.3  shift  slow   setup 20.268 (20.103)  hold 0.251 (0.251)
  0.1.3  shift  fast   setup 22.330 (22.245)  hold 0.069 (0.069)
  0.1.4  func   slow   setup  0.211 (0.211)   hold 0.214 (0.214)
  0.1.4  func   fast   setup  2.810 (2.803)   hold 0.038 (0.024)
  0.1.4  shift  slow   setup 20.170 (19.952)  hold 0.214 (0.214)
  0.1.4  shift  fast   setup 22.294 (22.195)  hold 0.038 (0.023)
  clock slow insertion_max 3.611 skew 0.666 (0.654)
  clock fast insertion_max 1.651 skew 0.326 (0.329)

Every TNS is 0 and no net is unannotated.

Power at 1.25 times the workload (``make report-power``, reports in
``runs/release_1_2/power/``): the top's worst drop is 6.244 mV (VDD) and
6.561 mV (VSS), against 11.397 and 12.184 mV at release 1.0. The partition's
worst is 1.337 mV (VDD), and the top's drop at a partition's pins plus the
partition's own is at most 5.028 mV (VDD, ``u_bank2``). Current density at
1.25 times (``make check-em``) is at most 0.526 of 70% of the DC limit (top
VDD Metal1 at (358.01, 1179.36) um), against 0.751 at release 1.0, with 0.378
on the top's VSS and 0.312 in the partition.

Own checks of ``make signoff``::

  SCAN PASS: 2 chains
  SCAN PASS: 10 chains
  XPROP PASS (synthesized and final netlists)
  check-flat-timing: 4 sessions, 0 failures (each revision)
  check-clock-tree: 2 corners, 0 failures
  check-em jmem_bank: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check-em jmem: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check-floorplan-top: 16 passed, 0 failed
  check-antenna-flat: PASS, 0 markers on 0 nets (0 crossing, 0 top-only, 0 partition-only), 0 not mapped
  report-power: 0 failures at both levels

Against release 1.0
===================

Every figure above is within 10 ps of release 1.0's or better, except two.

* **Shift setup of the top at the fast corner**, +22.242 against +22.325 ns.
  The worst path is ``scan_in[4]`` into ``u_bank1``. The partition view's
  setup time at that pin is 0.161 ns more than release 1.0's view gave, a view
  that had one setup value for any transition. Flat timing, which reads the
  partition's own netlist, holds +22.330 ns there against +22.245 at release
  1.0 (``runs/shift_setup.rst``).
* **Flat clock skew at the slow corner**, 0.666 against 0.654 ns (0.596 at
  release 1.1). Every register of the top's tree arrives 27 to 58 ps later
  than at release 1.1, and the partitions' registers 12 to 13 ps earlier. The
  cause is coupling on the clock trunk net ``net17611``
  (``wire17613`` to ``wire17612``), whose routing is the same as release 1.1's.
  It runs 980 um on Metal3 along y 973.14 um. Two nets that the ECO routed
  again now lie within 1.3 um of it for 658 um, ``trunk_scan_in_9_net``
  (487 um) and the new trunk buffer's net (171 um). Sign-off's load on
  ``wire17613`` rose from 307.4 to 334.5 fF, and ``wire17612``'s delay from
  0.444 to 0.479 ns at the slow corner. The skew stays within the
  specification's 0.7 ns, but release 1.2 gives back 12 ps of release 1.0's
  margin. No fix was made in this release. Keeping ECO routing off the clock
  trunk's tracks, or a spacing rule on the trunk net, would remove the
  coupling.

Hand-off
========

``make check-handoff`` of the release passed. Worst over both modes and all
three corners (ns), where optimism is the view's slack above flat timing, so
a negative figure means that no port of the group is optimistic. The
per-corner table is ``runs/release_1_2/check_handoff.txt``.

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
     - -0.008
     - +0.132
     - -0.005
     - +0.056
   * - ``jmem``
     - resets
     - 2
     - -0.014
     - +1.490
     - -0.010
     - +0.501
   * - ``jmem``
     - west_outputs
     - 2
     - -0.047
     - +0.112
     - -0.008
     - +0.011
   * - ``jmem``
     - east_outputs
     - 198
     - -0.021
     - +0.057
     - -0.008
     - +0.055
   * - ``jmem``
     - east_inputs
     - 1
     - -0.009
     - +0.014
     - -0.007
     - +0.008
   * - ``jmem``
     - axi_inputs
     - 53
     - -0.008
     - +0.281
     - -0.006
     - +0.274
   * - ``jmem``
     - axi_outputs
     - 39
     - -0.045
     - +0.105
     - -0.008
     - +0.011
   * - ``jmem``
     - test_inputs
     - 10
     - -0.047
     - +0.149
     - -0.007
     - +0.210
   * - ``jmem``
     - test_outputs
     - 10
     - -0.009
     - +0.106
     - -0.008
     - +0.090
   * - ``jmem_bank``
     - control_inputs
     - 12
     - -0.028
     - +0.047
     - -0.019
     - +0.032
   * - ``jmem_bank``
     - request_inputs
     - 274
     - -0.028
     - +0.049
     - -0.019
     - +0.032
   * - ``jmem_bank``
     - acknowledge_outputs
     - 5
     - -0.056
     - +0.119
     - -0.028
     - +0.033
   * - ``jmem_bank``
     - return_outputs
     - 184
     - -0.057
     - +0.135
     - -0.028
     - +0.033
   * - ``jmem_bank``
     - test_inputs
     - 3
     - -0.028
     - +0.043
     - -0.020
     - +0.032
   * - ``jmem_bank``
     - test_outputs
     - 2
     - -0.056
     - +0.118
     - -0.028
     - +0.033

Against release 1.1 the largest change is the hold pessimism at the top's
test inputs, 0.210 against 0.351 ns, since the trunk buffers shorten the slow
nets to the partitions' scan inputs that flat timing sees.

Every ``-bad`` input of the own checks, run on the release build:

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Result
   * - ``check-scan-bad``
     - 7 s
     - fails, as it must
   * - ``check-xprop-bad``
     - 12 s
     - fails, as it must
   * - ``check-flat-timing-bad``
     - 30 s
     - fails, as it must
   * - ``check-clock-tree-bad``
     - 31 s
     - fails, as it must
   * - ``check-em-bad``
     - 20 s
     - fails, as it must
   * - ``check-floorplan-top-bad``, ``check-floorplan-bank-bad``
     - 4 s, 8 s
     - fail, as they must (``the chains hold 1003 of 1980 scan flops``)
   * - ``bank-views-bad``
     - 179 s
     - the views checks fail on the wrong outline, pin and ports
   * - ``report-power-bad``
     - 226 s
     - fails on each of the truncated, shortened, missing and scaled inputs
   * - ``check-antenna-flat-bad``
     - 43 s
     - ``net17821`` without ``partition_diode_2673`` fails at Metal3 with
       290.5, where the hand computation gives 288.8
   * - ``check-handoff-bad``
     - 197 s
     - ``jmem func fast east_outputs nbr_valid: setup slack from the view
       optimistic by 0.030 ns``

Each target's exit status was 0, which it gives only when the check failed on
its planted fault.
