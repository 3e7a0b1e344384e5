===========================================
Equal registers and the top's ``rtl`` check
===========================================

The top laid out from the RTL of ``b3a7fcd`` (``runs/repair_layout.rst``)
passed every sign-off check but ``rtl``::

   FAIL  rtl
     outputs    1 of 241 outputs differ from the RTL: s_axil_awready
     registers  99 of 3805 registers' next states differ from the RTL: u_seq.lowest,
                u_axil.aw_addr[0], u_axil.aw_addr[1], u_axil.aw_addr[2], u_axil.aw_addr[3] and 94 more
     note: 39 registers of the RTL have no partner: u_seq.lowest[30], ...
     note: 32 registers of the final netlist have no partner: u_seq.lowest[0], ...

Cause
=====

The 39 registers of the RTL without a partner are the 32 bits of
``u_seq.lowest`` and seven registers that the synthesized netlist does not
hold at all: ``s_axil_awready``, ``u_seq.remaining[0]`` and
``u_seq.cur_slot[4:0]``. Each of those seven has the same next state and
reset as another register, and Yosys merged each pair into one flop:

.. list-table::
   :header-rows: 1

   * - Register of the RTL
     - Kept flop
     - Why they are equal
   * - ``u_axil.s_axil_awready``
     - ``u_axil.s_axil_wready``
     - both rise in ``IDLE`` on the same write and fall in ``ACCEPT``
   * - ``u_seq.cur_slot[4:0]``
     - ``u_seq.read_slot[4:0]``
     - both load ``source_slot`` on every read decision
   * - ``u_seq.remaining[0]``
     - ``u_seq.lowest[0]``
     - slot 0 is always the lowest when it is selected, so both load
       ``slot_mask[0]`` at a start and clear on the next slot step

With ``remaining[0]`` folded into ``lowest[0]``, the check paired no bit of
``lowest`` on either side. Every register whose next state reads the
unpaired ones (the sequencer's slot walk, entry and reservation counters,
and the AXI4-Lite write address and ``aw_seen``, which read
``s_axil_awready``) was then left unproved. The bench passed on the final
netlist (``gatesim``), and the routed database without the ECO failed the
same way.

Fix
===

Commit ``fb6530e`` removes the three duplicates from the RTL, so that
synthesis has nothing to merge:

- ``s_axil_awready`` is a wire driven by the ``s_axil_wready`` register;
- the sequencer's current slot is ``read_slot``;
- ``remaining`` holds bits 31 to 1, and ``lowest[0]`` stands for bit 0.

Behaviour from reset is unchanged. On ``fb6530e`` the top bench passed 12 of
12 runs with coverage and mutants (``signoff run signoff/jmem.toml --only
lock,design,bench,coverage,mutants``), with the same figures as on
``b3a7fcd`` (``list64_cycles`` 164, stride-32 list 156, 2,048 entries 4,727
cycles, latency 17), and the depth sweep repeated every figure
(``runs/rob_depth.rst``).

Before the new layout was routed, ``signoff run --only rtl`` was run on the
placed top of ``fb6530e`` with a configuration outside the repository that
named ``placed.odb`` in place of ``final.odb``. Every item passed in 30 s,
against 1,273 s for the failing check on the old layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Layout of ``b3a7fcd``
     - Placed top of ``fb6530e``
   * - outputs
     - 240 of 241
     - 241 of 241
   * - registers (next state)
     - 3,706 of 3,805
     - 3,836 of 3,836
   * - clocks, resets
     - 3,805 of 3,805
     - 3,836 of 3,836
   * - macro inputs
     - 1,476 of 1,476
     - 1,476 of 1,476

Layout of ``fb6530e``
=====================

The top was built again from its RTL in a clean clone with ``build/``
linked to a new folder under ``/var/cache`` (``make top-route`` at
``fb6530e``). The partition's stages were kept by their content keys from the
partition built at ``caeaba3``, copied in beforehand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to global routing
     - 611
     - no overflow; setup repair at global routing ended at +0.285 ns against
       its 0.5 ns margin (+0.166 ns on the layout of ``b3a7fcd``)
   * - detailed routing
     - 11,363
     - 0 violations after 22 passes, and again after each of two antenna
       rounds (6,726 s on the layout of ``b3a7fcd``)

Two runs of the ECO stopped before the layout was finished:

- The shift-mode setup session at the slow corner stopped in rebuffering::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_axil/_688_/Y'
     and net 'u_axil/_337_' at grid (68400, 1040400): found route to 1 pins, expected 2

  The session only raised the shift setup of the ``nbr_data`` outputs. With
  ``scan_en`` timed, the shift figure is set by the scan enable's own paths
  (+14.58 ns at the slow corner in the flow's final timing), which the session
  leaves alone, so it no longer runs (``d0ba011``).
- Without a setup session the ECO itself ended clean, and the grep that
  summarizes its logs then stopped make on the missing setup logs
  (``497daf0``).

The ECO then removed the listed ``VSS`` rail via stack, added three clock
leaf buffers, 15 hold buffers and four upsized cells at both corners, two
diodes at cell inputs within 5% of the antenna rule, and 13 hold buffers in
the ``func`` session at the fast corner. Every routing ended with no
violation. The flow's final timing read func setup +0.530 ns at the slow
corner, hold +0.080 ns at the fast corner, and shift setup +14.582 and
+20.237 ns.

Flat timing on the kit's Liberty
================================

On that layout ``make check-flat-timing-kit`` failed, while the flow's
Liberty passed and so did sign-off's ``slack``::

   FLAT TIMING FAIL: func_fast: hold slack -0.006 ns, total -0.015 ns
   FLAT TIMING FAIL: shift_fast: hold slack -0.001 ns, total -0.001 ns

The four failing paths run from ``rec_data`` ports through their input
buffers to the ``u_rec_in`` port registers. Sign-off read the worst of them
(``rec_data[32]``) at +0.081 ns, flat timing on the flow's Liberty at +0.037
ns and on the kit's 0.1.4 at -0.006 ns. The port delays of both are taken
from the register whose clock arrival is nearest the mean, and over the flat
design that register lies 0.044 ns earlier for this path than over the top
alone. The hold sessions therefore give every register input that a port
reaches with less than 0.13 ns of hold a delay cell at its pin
(``TOP_ECO_PORT_HOLD_MARGIN``, ``26da35d``). In the ``func`` session at the
fast corner that placed 17 cells (``sg13g2_dlygate4sd1_1``) before
``u_rec_in`` registers and one scan input.

Sign-off of the present layout
==============================

``signoff run signoff/jmem.toml --record`` ran first on the layout of
``497daf0`` (the ECO without port delay cells) and passed every check, the
kit's extra DRC rules included (SIGNOFF PASS, 30 checks, 2,554 s). Its top rows of ``runs/signoff.csv`` were committed in
``a652020``. The own checks on it passed except two: flat timing on the
kit's Liberty (above) and the flat antenna check (below).

The ECO was then run again at ``26da35d`` in a copy of the routed build, and
at ``a652020`` each level's ``signoff run --release`` ran on it:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Command
     - Wall time
     - Result
   * - ``signoff run signoff/jmem_bank.toml --release``
     - 454 s
     - SIGNOFF PASS, 30 passed, lock and record compared
   * - ``signoff run signoff/jmem.toml --release``
     - 1,463 s
     - SIGNOFF PASS, 31 passed, lock and record (23 of 23) compared
   * - ``make check-scan check-xprop check-xprop-final check-floorplan-top check-floorplan-bank``
     - not timed
     - pass (2 and 10 chains, 16 and 10 floorplan items)
   * - ``make check-antenna-flat``
     - 1,760 s
     - **fails**: 8 markers on one net
   * - ``make check-flat-timing check-flat-timing-kit check-clock-tree``
     - not timed
     - pass: flow's Liberty func +0.511 setup and +0.079 hold, kit's Liberty +0.257 and +0.049 (-0.006 before the port delay cells); clock insertion 3.708 ns, skew 0.660 ns at the slow corner
   * - ``make check-em report-power``
     - not timed
     - pass: worst current density 0.445 of the budget (top VDD Metal1), every line judged; worst drop at 1.25 times 4.61 mV on the top and 4.94 mV with the partition added, against 24 mV

A first top ``--release`` ran beside the partition's, whose run empties
``build/signoff/jmem_bank`` when it starts. Its ``power`` check then took the
partition's power from Liberty alone, so it was stopped and run again once
the partition's run had ended. The table gives the second run.

The flat antenna check reads, on both ECOs::

   ANTENNA FAIL: crossing net net17692 (partition pin u_bank0/req_data[77]) at Metal4,
   Ant.b_Metal4 ratio 216.1, gates u_bank0/hold8580/A
     per layer: m1_ratio 2.8 m2_ratio 12.9 m3_ratio 31.3 m4_ratio 169.0

The net is a write data bit from the band into the northwest partition, whose
only gate is the partition's hold buffer at that pin. Why the diode that the
top places beside every partition input leaves the ratio above 200 on this
net was not examined. Sign-off's ``antenna`` check cannot see the
partition's side of the net. The miss stands in ``signoff/pending``. It was
not repaired in this build, because a repair needs another ECO, extraction
and sign-off of the top.

``make handoff``, ``make check-handoff`` (``HANDOFF_CPUS=9-12
HANDOFF_THREADS=4``) and ``make port-times`` then ran on the same build and
exited 0; ``check-handoff`` passed its 42 sessions. Their outputs were not
committed, since the build is not released.
