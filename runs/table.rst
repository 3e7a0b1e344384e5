=========
Run table
=========

One row per run that decided something, newest last. WNS and TNS are setup at
the slow corner, hold is the worst hold slack at the fast corner (not repaired
before the clock tree). Placement figures use placement parasitics and ideal
clocks. Area is the standard-cell and macro area of the level.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Command, commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - jmem_bank
     - placement
     - ``make bank-place``, platform SRAM Liberty
     - stopped
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - `bank_place <bank_place.rst>`_ run 1
   * - jmem_bank
     - placement
     - ``make bank-place``, placement not timing driven
     - -3.15
     - not recorded
     - not recorded
     - n/a
     - n/a
     - n/a
     - `bank_place <bank_place.rst>`_ run 2
   * - jmem_bank
     - placement
     - ``make bank-place``, ``d38db8b``
     - +0.574
     - 0
     - -0.056
     - n/a
     - n/a
     - 864,991
     - `bank_place <bank_place.rst>`_ run 3
   * - jmem
     - placement
     - ``make top-place``, provisional abstract, timing driven
     - -0.52
     - not recorded
     - not recorded
     - n/a
     - n/a
     - n/a
     - `top_place <top_place.rst>`_ run 1
   * - jmem
     - global placement
     - ``make top-place``, partition views, timing driven
     - diverged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_place <top_place.rst>`_ run 2
   * - jmem
     - placement, before repair_timing
     - scratch session, plain global placement
     - -9.37
     - not recorded
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_place <top_place.rst>`_ run 3
   * - jmem
     - placement
     - ``make top-place``, ``913d8c4`` (sequencer and header paths restructured)
     - -0.005
     - -0.005
     - +0.004
     - n/a
     - n/a
     - 7,125,081
     - `top_place <top_place.rst>`_ run 4
   * - jmem_bank
     - clock tree
     - ``make bank-cts``, ``8f5d44b``
     - +0.078
     - 0
     - +0.027
     - n/a
     - n/a
     - 908,413
     - `bank_cts <bank_cts.rst>`_
   * - jmem
     - placement
     - ``make top-place``, ``8e15216`` (list macros east, band 359.10 um)
     - +0.051
     - 0
     - +0.088
     - 6,845 (global-route probe)
     - n/a
     - not recorded
     - `top_place <top_place.rst>`_ runs 5 and 6
