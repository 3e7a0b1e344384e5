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

Depth sweep of the repaired sequencer
=====================================

Commit ``b3a7fcd`` lets five entries in flight in the sequencer and gives the
issue queue five places, so a burst of ``ROB_DEPTH`` entries leaves one word a
cycle. The list times of that RTL were measured at six depths with
``scripts/rob_depth.sh``::

   scripts/rob_depth.sh /tmp/robdepth/sweep 6 7 8 10 12 16

For each depth the script copies ``rtl/``, ``tb/`` and ``tests/cases/`` to a
folder of its own, changes only the default of ``ROB_DEPTH`` in
``rtl/jmem.v``, and builds the top-level testbench with the Verilator and
compile lines of the sign-off bench. The simulation models are the kit's SRAM
models and a latch model of the clock gate, as the sign-off bench gathers them,
without the sign-off command's probe file. Both tests ran with seed 1 and the
8.47 ns clock::

   obj/bench +verilator+seed+1 +test=gather +period_ns=8.47
   obj/bench +verilator+seed+1 +test=workload +period_ns=8.47

The script stops with an error when a log lacks one of the four figures or the
testbench's verdict. At depth 8 the figures equal those of the sign-off bench
on the same RTL.

.. list-table:: List time by reorder depth on ``b3a7fcd`` (cycles from start to last output)
   :header-rows: 1

   * - Test figure
     - Depth 6
     - Depth 7
     - Depth 8
     - Depth 10
     - Depth 12
     - Depth 16
     - Target
   * - ``list64_cycles`` (workload test)
     - 212
     - 185
     - 164
     - 140
     - 125
     - 113
     - 180
   * - ``stride32_list64_cycles`` (gather test)
     - 208
     - 185
     - 156
     - 134
     - 116
     - 95
     - 180
   * - ``list2048_cycles`` (gather test)
     - 6,164
     - 5,324
     - 4,727
     - 3,884
     - 3,437
     - 3,191
     - 5,224
   * - ``cycles`` (workload test)
     - 6,328
     - 5,521
     - 4,927
     - 4,141
     - 3,818
     - 3,633
     - none
   * - Errors reported by the testbench
     - 4
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0

Depths 8 to 16 pass both tests. At depth 6 the testbench reports::

   ERROR cycle 2415: stride-32 list took 208 cycles, limit 180
   ERROR cycle 5845: burst of 8 entries took 20 cycles from first to last word, expected 8
   ERROR cycle 55455: 2048 entries took 6164 cycles, slower than 64 entries per 180 cycles
   ERROR cycle 3265: 64-entry list took 212 cycles, limit 180

and at depth 7::

   ERROR cycle 2393: stride-32 list took 185 cycles, limit 180
   ERROR cycle 5275: burst of 8 entries took 19 cycles from first to last word, expected 8
   ERROR cycle 49241: 2048 entries took 5324 cycles, slower than 64 entries per 180 cycles
   ERROR cycle 3239: 64-entry list took 185 cycles, limit 180

The first three lines of each depth come from the gather test and the last
from the workload test. The burst check of the gather test always sends eight
entries, which is more than the buffer holds at depths 6 and 7, so it cannot
pass there. With the repaired sequencer both 64-entry lists still take 185
cycles at depth 7, as in the first trial, and depth 8 remains the smallest
depth that meets 180.

The same sweep was run again on ``fb6530e``, whose top RTL keeps no register
equal to another (``runs/equal_registers.rst``), in a scratch folder of its
own (``scripts/rob_depth.sh /tmp/robdepth_fb/sweep 6 7 8 10 12 16``). Every
figure and every error line was the same as on ``b3a7fcd``.
