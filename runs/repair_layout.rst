==============================
Layout of the repaired RTL
==============================

The RTL repair of ``b3a7fcd`` (the AXI4-Lite slave drops an access whose
valids were withdrawn before its handshake, and the sequencer lets five
entries in flight) and the shift constraints of ``a8a21fc`` (``scan_en``
timed in shift mode) need a new layout of the top. The partition's RTL and
flow SDC did not change, but its sign-off now times the scan enable. Both
levels were built with the flow after release 1.3 (shared ties, spare cells,
joined TopMetal1 straps, repair causes of ``runs/cell_recovery.rst``), with
the top's partition-edge diodes placed again (``e8e308b``).

How it was built
================

The build was made in a clone of the repository beside the locked limits,
with ``build/`` linked to a new, empty folder under ``/var/cache``.

#. ``make bank-gds bank-views-final`` on six cores, started at ``8a5e202``.
   The clone was moved to ``80cefce`` while the partition was routed. The
   partition's inputs are the same at both commits except its shift SDC,
   which only the final stage reads, and that stage ran at ``80cefce``.
   Routing took 783 s, the ECO 1,718 s and the views 229 s.
#. ``make bank-final-clock`` gave the partition's insertion, slow 1.745 to
   2.388 ns and fast 0.760 to 1.011 ns, which ``fdeb4c3`` sets as
   ``TOP_BANK_INSERTION``.
#. ``make top-gds TOP_CPUS=0-7`` at ``fdeb4c3``. Global routing placed the
   4,315 partition-edge diodes, and its antenna repair found 92, 20 and 0
   violations. The routing stage took 6,726 s (release 1.3: 4,177 s). Its
   first detailed routing fell from 38,755 violations to 19,430 after three
   passes (12,003 Metal2 shorts) and reached 0 after 23. One antenna round
   followed (34 nets, 49 diodes), and the second routing reached 0 after 10
   passes.
#. The ECO stopped twice and was mended each time (stage keys kept every
   stage up to routing):

   - its shift-mode setup session at the slow corner started at 14.220 ns, on
     the scan enable's tree, below the session's margin of 20.6 ns for the
     scan paths, and rebuffering that tree stopped it with ``RSZ-0074``.
     ``04546d8`` leaves paths from ``scan_en`` out of that session only;
     sign-off still times them. The session then went from 20.024 to
     20.317 ns;
   - the router left one short of ``bank_ret_data\[142\]`` against ``VSS``
     on Metal2, and the step that routes such nets again stopped with
     ``FLW-1028``, since it looked the net up without its escapes. This path
     had never run, because every ECO routing of release 1.3 ended clean.
     ``ce0a55b`` mends the lookup.

Partition
=========

``signoff run signoff/jmem_bank.toml --record`` on this partition gave
SIGNOFF PASS (29 checks, record written) and the committed
``runs/signoff.csv`` rows. A second run with ``--out build/signoff/jmem_bank``
gave SIGNOFF PASS with 30 checks, the record compared (19 of 19).
``make check-floorplan-bank`` passed (10 of 10).

.. list-table:: Partition sign-off, this build against release 1.3
   :header-rows: 1

   * - Figure
     - This build
     - Release 1.3
   * - func setup, slow / typ / fast (ns)
     - +0.095 / +0.620 / +0.919
     - +0.104 / +0.613 / +0.909
   * - func hold, slow / typ / fast (ns)
     - +0.248 / +0.140 / +0.079
     - +0.251 / +0.149 / +0.076
   * - shift setup, slow / fast (ns)
     - +19.319 / +22.092
     - +21.862 / +23.028
   * - clock latency, skew (ns)
     - 2.018, 0.437
     - 1.888, 0.333
   * - workload power (mW)
     - 44.02
     - 43.45
   * - VDD drop at 1.0 times (mV)
     - 0.97
     - 1.07
   * - cell area (um2), routed utilization
     - 305,503, 56.32%
     - 316,297, 56.99%
   * - placed cells
     - 17,594
     - 19,654
   * - timed endpoints
     - 13,038
     - 10,956

The shift setup now ends at the clock gates' test enables, from ``scan_en``
(``runs/scan_enable.rst``). The figures equal those of the development build
of ``2a1ff76`` in ``runs/cell_recovery.rst``, which had the same partition
inputs.

Top
===

With both mends, the ECO ran again from the routed database. Its setup and
hold repair and the antenna margin step routed clean, and the routing of the
repaired nets again left one short of ``bank_ret_data\[142\]`` against
``VSS`` on Metal2, at (1849.34, 1341.76) to (1849.54, 1342.05) um::

   [INFO FLW-1027] eco route: round 1, 1 violations; 1 nets routed again (within 0 um): bank_ret_data\[142\]
   [INFO FLW-1027] eco route: round 2, 2 violations; 31 nets routed again (within 3.0 um): bank_ret_data\[142\], ...

The second round, which destroys and routes again the 31 nets within 3 um,
rose to 631 violations in its first pass and ended its 20 passes with 3. The
third round took 147 nets within 8 um and stood at 68 violations after three
passes when the session was stopped, ahead of this record's commit, so the
top has no ECO database, no final layout and no sign-off of the repaired
RTL.

The short lies where the 10 um TopMetal1 ``VSS`` strap at x 1843.56 to
1853.56 um, one of the band's straps that the flow after release 1.3 moved to
the east column's offset, drops its via stack to the Metal1 rail at y 1341.68
to 1342.12 um. The net joins the hold cell ``u_rob/hold19238`` in the row
above that rail (x 1848.00 um) to ``partition_diode_480`` in the row below it
(x 1848.48 um), so its only short path crosses the rail under the stack
(read from the database of the ECO's first session, ``eco/setup_0.odb``).
Whether release 1.3 had a stack at that place was not checked. Keeping cells whose pins must cross a rail
away from the band's via stacks, or placing the stacks between the rows'
pin columns, is the next step; neither was tried.
