=================================
Top electromigration worst rail
=================================

On the routed top of ``be69fbb`` the worst line of ``make check-em`` is a VDD
Metal1 rail at (1,850.36, 1,118.88) um, 0.287 mA at 1.25 times the load on the
0.44 um rail, 0.932 of 70% of the DC limit. On the top of ``6d11f4b`` the
worst line was 0.843 on another rail. This record gives the cause of the rise.
The check was repeated on both layouts and gave the recorded figures.

Cause
=====

The clock tree builder placed the four level-5 buffers of ``clk_regs``
(``clkbuf_5_28`` to ``clkbuf_5_31``, each ``sg13g2_buf_16``) as a 2 by 2 block
on both rows of this rail, x 1,826.88 to 1,850.88 um, with ``clkload19``
(``sg13g2_buf_16``) just west of them. All five draw from this rail. In the
sign-off power report the four draw 285.0 uW (237.5 uA at 1.2 V) and
``clkload19`` 16.9 uW.

.. list-table:: VDD rail at y 1,118.88 um, between via stacks (``be69fbb``)
   :header-rows: 1

   * - Span (um)
     - Cells
     - Power (uW)
     - Current (uA)
   * - 1,788.50 to 1,854.38
     - 36, five of them ``buf_16``
     - 305.2
     - 254.3
   * - 1,864.10 to 1,929.98
     - 45
     - 1.8
     - 1.5

The stack at x 1,854.38 um is 3.5 um east of the block, so most of the
block's current leaves through that short piece of rail (229.7 uA at 1.0
times the load).

The grid is not weak there. The VDD stacks on this rail stand under every VDD
TopMetal1 strap (x 1,778.78, 1,854.38 and 1,929.98 um), 75.6 um apart with
65.88 um of rail between them, as on every rail under the band's grid. No
stack is missing and no blockage lies within 20 um. Both layouts print the
same ``pdn:`` lines in their floorplan logs, and placement ran with the same
settings. Between the two commits only ``TOP_BANK_INSERTION`` changed in
``flow/top``, so the top's tree was built again. On ``6d11f4b`` the same four
buffers stood at x 1,652 to 1,676 um over three rails, and this rail peaked at
0.069.

.. list-table:: Worst lines by layout (``make check-em``)
   :header-rows: 1

   * - Rail
     - ``6d11f4b``
     - ``be69fbb``
   * - VDD y 1,118.88 um, clock buffer block
     - 0.069
     - 0.932
   * - VDD y 975.24 um, x 36.7 to 104.6 um
     - 0.843
     - 0.750
   * - VDD y 1,383.48 um, x 34 to 107 um
     - 0.678
     - 0.687

The old worst line at y 975.24 um is a grid effect. That rail carries current
between the partition grid's stack at x 26.30 to 36.02 um and the band's stack
at 115.58 to 125.30 um, since ``pdn_vias.tcl`` removes the stack between them
(FLW-0982).

Fix
===

No grid change was made, since a via stack can stand only under a TopMetal1
strap and the block is already 3.5 um from one. The figure depends on where
the tree builder puts its largest buffers, and it stays below the limit. With
two ``buf_16`` on a rail the piece would carry about half the current (two
such buffers on the rail at y 1,035.72 um of ``6d11f4b`` gave 0.356).

Not checked
===========

The solver's currents do not balance at every node, so the split among the
three stacks (Via1 sums of 36, 139 and 61 uA) is approximate. VSS was not
traced. No layout was built with the clock buffers spread.

On the rebuilt top of ``14a95a8`` the tree placed its buffers differently, and
the worst line is the rail at y 975.24 um again, at 0.751 (VDD Metal1, 0.231 mA
at (39.12, 975.24) um, ``make check-em`` on that top's sign-off run). The worst
VSS line is 0.485.
