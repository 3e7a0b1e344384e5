=====================================
Partition placement: jmem_bank, first
=====================================

Stage reached: placement (``make bank-place``, ORFS, 4 threads), slow corner
with placement parasitics and ideal clocks. Hold is not repaired before the
clock tree.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Setting that changed
     - Slow setup WNS
     - Slow setup TNS
     - Result
   * - 1
     - ORFS SRAM Liberty from the platform folder
     - not reached
     - not reached
     - ``RSZ-0169`` in repair_design
   * - 2
     - SRAM views from the kit's own SRAM library, placement not timing driven
     - -3.15 ns
     - not recorded
     - select fan-out path in the predictor
   * - 3
     - timing-driven global placement, supplies joined after repair
     - +0.574 ns
     - 0
     - kept

Run 1
=====

The platform's Liberty of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` states the
``A_DOUT`` capacitance limit as ``6.4e-14`` in a library whose unit is the
picofarad, so the resizer reads the limit as zero and stops
(``RSZ-0169``). The kit's SRAM library gives 0.064 pF and is otherwise the same
view, so the flow reads the macro's LEF, Liberty and GDS from the kit's SRAM
folder. The top does the same for both macros.

Run 2
=====

Without timing-driven placement one select register of the predictor
(``u_pred/stage[4]``) drove the alignment multiplexers of about 250 bits through
eight levels of ``sg13g2_buf_1`` and missed by 3.15 ns. Timing-driven global
placement put the register and its loads together. The register is still a
single driver, so a copy per field would make the path independent of the
placer; this is noted as an RTL option and not done.

Run 3
=====

``ci-bank-flow`` found several thousand cells added by repair during
placement with no supply connection, so the placement stage now runs
``global_connect`` after repair. Figures (from ``build/jmem_bank/place_timing.rpt``)::

   summary slow setup_wns 0.574 setup_tns 0.000 hold_wns -0.283 hold_tns -9.56
   summary fast setup_wns 1.136 setup_tns 0.000 hold_wns -0.056 hold_tns -0.588

The worst setup path is the macro's read: ``A_DOUT`` at 6.77 ns after the clock
into the capture flops in the interface channel, through two wire buffers.

Die 1640.16 x 994.14 um, core 1630.56 x 986.58 um, 53.77% placed utilization,
17,532 placed cells (15,628 without buffers, 2,808 of them tie cells, because
every IHP flop has a reset pin and a flop without reset gets its own tie).

Not checked at this stage: clock tree, hold, routing, IR drop.
