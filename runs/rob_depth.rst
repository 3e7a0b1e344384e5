=====================
Reorder depth 7 trial
=====================

The reorder buffer holds 8 entries. The plan estimated the list time at depth 7
from the sustained rate (depth over hold time) and placed it near the 180-cycle
target of a 64-entry list, so depth 7 was simulated before the size figures of
the plan were settled.

Run
===

The top-level testbench was built with the sign-off command's own bench build
line, on a copy of the RTL in a scratch folder where only the default of
``ROB_DEPTH`` in ``rtl/jmem.v`` was changed to 7. The parameter reaches the
sequencer's free count, the reorder buffer and the output stage from there. The
repository's RTL was not changed. Both runs used seed 1 and the 8.47 ns clock::

   obj/bench +verilator+seed+1 +test=gather +period_ns=8.47
   obj/bench +verilator+seed+1 +test=workload +period_ns=8.47

The depth-8 figures are those of the same tests in the sign-off run of
``be69fbb`` (``signoff run signoff/jmem.toml --record``).

Result
======

.. list-table:: List time by reorder depth (cycles from start to last output)
   :header-rows: 1

   * - Test figure
     - Depth 8
     - Depth 7
     - Target
   * - ``list64_cycles`` (64 spread indices, workload test)
     - 164
     - 185
     - 180
   * - ``stride32_list64_cycles`` (indices 0, 32, ... 2016, gather test)
     - 157
     - 185
     - 180
   * - ``list2048_cycles`` (the whole store, gather test)
     - 4,716
     - 5,322
     - 5,224
   * - ``cycles`` (sustained workload)
     - 4,927
     - 5,521
     - none

At depth 7 both 64-entry lists take 185 cycles and the testbench fails them::

   ERROR cycle 3239: 64-entry list took 185 cycles, limit 180
   ERROR cycle 2393: stride-32 list took 185 cycles, limit 180
   ERROR cycle 49389: 2048 entries took 5322 cycles, slower than 64 entries per 180 cycles

Depth 7 misses the target by 5 cycles, so the design keeps depth 8, which
meets it with 16 cycles to spare. No other depth was run.
