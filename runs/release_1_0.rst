===========
Release 1.0
===========

Release 1.0 is commit ``89d0080``. It was cloned into an empty folder under
``/var/cache`` with ``build/`` linked to a new, empty folder there, and ``make
signoff`` was started before any other work. Nothing was built or copied into
that ``build/`` beforehand.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Command
     - Wall time
     - Result
   * - ``make signoff`` (clean clone of ``89d0080``)
     - 10,914 s
     - exit 0: both levels SIGNOFF PASS, own checks and power report pass
   * - ``make handoff HANDOFF_CPUS=12-14 HANDOFF_THREADS=2``
     - 59 s
     - exit 0, 12 files a level, manifests of commit ``89d0080`` with a clean tree
   * - ``make check-handoff`` (same settings)
     - 138 s
     - passed (23 sessions)
   * - ``signoff run signoff/jmem_bank.toml --release`` in the clean clone
     - 457 s
     - SIGNOFF PASS, 29 passed; ``lock`` not applicable (no locked limits
       beside the clone)
   * - ``signoff run signoff/jmem_bank.toml --release`` in a checkout of
       ``89d0080`` beside the lock, ``build/`` linked to the release build
     - 394 s
     - SIGNOFF PASS, 30 passed, lock and record compared
   * - ``signoff run signoff/jmem.toml --release``, same checkout
     - 1,013 s
     - SIGNOFF PASS, 31 passed, lock and record (23 of 23) compared
   * - ``make port-times`` of ``b9ce2e7`` on the release handoff
     - 90 s
     - exit 0, ``runs/release_1_0/port_times.rst``
   * - ``make instance-counts`` in the clean clone
     - 4 s
     - partition 19,652 cells (12,859 of the design), top 35,678 (18,774),
       as in the plan's Levels table

``make signoff`` ran the partition's flow and views (47 minutes), the top's
flow with its ECO to GDS (75 minutes), the partition's sign-off (10 minutes),
the top's sign-off (40 minutes, in which ``drc`` ran 2,374 s), the own checks and the
power report (10 minutes). The stages ran with their committed thread counts
(6 for the partition, 8 for the top on CPUs 7 to 14).

The sign-off runs inside ``make signoff`` and the first partition
``--release`` report ``lock`` as not applicable, since the command looks for
the locked limits beside the checkout. The release runs were therefore made again from a
second checkout of the same commit that has the lock beside it, on the same
``build/``. ``signoff lock`` there reads ``pass files: 0 of 2 locked files are missing
or changed``.

``make port-times`` did not exist at ``89d0080``. It was run from ``b9ce2e7``,
which adds only the script, with ``HANDOFF_OUT`` and ``HANDOFF_WORK`` set to
the release build.

Layouts
=======

The release rebuilt the recorded layouts of ``37f7985`` (partition) and
``14a95a8`` (top) exactly. Compared with the earlier build, the final
netlists, the DEF (without its header) and the SPEF of each corner (without
their headers) are identical at both levels, and so are the partition's three
Liberty views. The ``.odb`` and ``.gds`` files differ in bytes only, and the
power reports differ only in the database checksum that they print. The
``record`` check of each ``--release`` run compared every recorded figure and
passed (19 of 19 at the partition, 23 of 23 at the top in the ``make
signoff`` run).

Figures
=======

.. list-table:: Sign-off figures of ``make signoff``
   :header-rows: 1

   * - Figure
     - ``jmem_bank``
     - ``jmem``
   * - func setup slow / typ / fast (ns)
     - +0.104 / +0.613 / +0.908
     - +0.371 / +2.115 / +2.819
   * - func hold slow / typ / fast (ns)
     - +0.251 / +0.149 / +0.076
     - +0.275 / +0.159 / +0.081
   * - shift setup slow / typ / fast (ns)
     - +21.864 / +22.616 / +23.029
     - +20.127 / +21.538 / +22.325
   * - shift hold, fast (ns)
     - +0.076
     - +0.081
   * - clock latency, skew, port skew (ns)
     - 1.888, 0.333, 0.174
     - 3.285, 0.615, 0.327
   * - clock slew (ps)
     - 63.4
     - 104.7
   * - IR drop at 1.0 times (mV)
     - 1.07 (0.089%) at 43.45 mW
     - 9.75 (0.81%) at 204.23 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - die area (um2), utilization
     - 1,630,521, 56.99%
     - 8,312,507, 88.18%
   * - placed cells
     - 19,652
     - 35,678
   * - lines, branches, mutants (%)
     - 100, 100, 100
     - 100, 100, 96.7

Own checks of ``make signoff``::

  SCAN PASS: 2 chains
  SCAN PASS: 10 chains
  XPROP PASS
  XPROP PASS
  check-flat-timing: 4 sessions, 0 failures
  check-flat-timing: 4 sessions, 0 failures
  check-clock-tree: 2 corners, 0 failures
  check-em jmem_bank: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check-em jmem: load x1.25, limit 0.70 of DCCURRENTDENSITY, 0 failures
  check-floorplan-top: 16 passed, 0 failed on build/jmem/final.odb and build/jmem_bank/final.odb
  check_floorplan: 10 passed, 0 failed on .../build/jmem_bank/placed.odb
  report-power jmem_bank VDD: 0 failures, build/reports/power/jmem_bank_VDD.rst
  report-power jmem_bank VSS: 0 failures, build/reports/power/jmem_bank_VSS.rst
  report-power jmem VDD: 0 failures, build/reports/power/jmem_VDD.rst
  report-power jmem VSS: 0 failures, build/reports/power/jmem_VSS.rst

Flat timing (``build/checks/sta/timing_summary.txt`` on the flow's Liberty
0.1.3, and ``build/checks/sta_kit_libs/`` on the kit's 0.1.4)::

  mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  unannotated
  func   slow       0.367        0.000      0.251        0.000            0
  func   fast       2.845        0.000      0.069        0.000            0
  shift  slow      20.103        0.000      0.251        0.000            0
  shift  fast      22.245        0.000      0.069        0.000            0

  func   slow       0.211        0.000      0.214        0.000            0
  func   fast       2.803        0.000      0.024        0.000            0
  shift  slow      19.952        0.000      0.214        0.000            0
  shift  fast      22.195        0.000      0.023        0.000            0

  clock slow insertion_max 3.554 skew 0.654 late_max_minus_early_min 0.930
  clock fast insertion_max 1.632 skew 0.329 late_max_minus_early_min 0.453

Power at 1.25 times the workload (``make report-power``, the reports in
``runs/release_1_0/power/``): top worst 11.397 mV (VDD) and 12.184 mV (VSS),
partition worst 1.337 mV (VDD) and 1.036 mV (VSS), the top's drop at a
partition's pins plus the partition's own at most 4.816 mV (VDD, ``u_bank2``)
against 24 mV. Tap currents at 1.0 times are 170.20 mA (VDD) and 170.18 mA
(VSS) over five taps, 36.3 mA at each north and south tap and 24.9 mA at the
east tap. Current density at 1.25 times is at most 0.751 of 70% of the DC
limit (top VDD Metal1), 0.485 on the top's VSS and 0.312 in the partition.

Hand-off check, port groups from the top's Liberty view against flat timing
(slack in ns)::

  corner group         ports setup flat    view    diff hold flat    view    diff
  slow   west_inputs     302      0.841   0.814  -0.027     0.356   0.790  +0.434
  slow   east_outputs    198      1.218   1.406  +0.189     0.512   1.439  +0.927
  slow   axi_inputs       57      5.829   5.627  -0.202     1.626   1.805  +0.179
  slow   axi_outputs      41      7.880   7.891  +0.011     0.479   0.214  -0.265
  fast   west_inputs     302      2.845   2.853  +0.009     0.071   0.231  +0.159
  fast   east_outputs    198      3.383   3.433  +0.050     0.205   0.537  +0.332
  fast   axi_inputs       57      7.736   7.666  -0.069     0.638   0.684  +0.046
  fast   axi_outputs      41      8.610   8.585  -0.024     0.167   0.069  -0.098

Files
=====

``runs/release_1_0/`` holds copies of generated files of the release build:
the power reports and drop maps (``checks/power/power_report.tcl``, ``make
report-power``), the port times (``flow/handoff/port_times.tcl`` and
``port_times.py``, ``make port-times``) and the hand-off manifests of both
levels (``flow/handoff/manifest.py``, ``make handoff``).

Not run
=======

The checks of the checks (``make check-handoff-bad``, ``bank-views-bad``,
``report-power-bad`` and the other ``-bad`` targets) were not run on the
release build. ``make model`` is outside ``make signoff`` and was not run.
