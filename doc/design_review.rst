==========================
Annonay-JMEM design review
==========================

The specification is checked against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the store's own
hazards. Each row below is a fault with its failing case, the fix that the
specification carries, and the runs that cover it. R13 and R14 come from the
cycle model (see `Models <models.rst>`_).

Severity is serious where the block would miss a requirement or lose data, and
minor otherwise. A serious row stays open until every run named for it exists
and passes. A run marked planned does not exist yet.

Testbench runs are named by their file and plusargs. The top's runs
(``tb/jmem_tb.sv``) are listed in ``design.json`` and the partition's
(``tb/jmem_bank_tb.sv``) in ``designs/jmem_bank.json``. Both sets run in CI
through ``make ci-bench-top`` and ``make ci-bench-bank``. The model targets
``make model``, ``make model-east-pop`` and ``make model-east-overwrite`` are
outside CI.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the bank taken from ``index[1:0]``, a 64-entry list of stride 32
       (0, 32, ... 2016) reads only bank 0. At one prediction per three
       cycles the last word leaves near cycle 206, over the 180-cycle limit.
     - serious
     - The bank is the XOR fold of ``index`` in 2-bit groups with
       ``index[10]``, and the bank address stays ``index[10:2]``. Every
       power-of-two stride up to 512 places 16 entries in each bank.
     - ``tb/jmem_tb.sv`` ``+test=gather``: the stride-32 list fails above 180
       cycles and reports ``FIGURE stride32_list64_cycles``
   * - R2
     - With an ROB entry held from issue to the output handshake, about 16
       cycles, depth 8 sustains only 0.5 neighbors per cycle. An entry read
       while the ROB is full can wait and leave 30 cycles after its list read.
     - serious
     - The ROB releases into a two-entry skid buffer. An entry is reserved at
       the list read, so a list word is read only when the ROB can take it,
       and no read entry waits for ROB space. The hold is 17 cycles. Burst
       rate (one per cycle) and sustained rate (``ROB_DEPTH``/17) are stated
       apart.
     - ``tb/jmem_tb.sv`` ``+test=workload`` (``FIGURE list64_cycles`` and
       ``nbr_latency_cycles``, limits 180 and 20) and ``+test=gather``
       (2,048 entries at the 180-cycle rate). ``make model``: the ROB entry
       at issue is always free.
   * - R3
     - The stated peak load, all four predictors busy, needs 4/3 reads per
       cycle, but the top sends at most one and sustains about 0.5. Through
       the top's ports the predictors are 37.5% busy, so IR drop and current
       density would be judged at about 70% of the stated load.
     - serious
     - The load is built per level. The partition's own ``workload`` run
       reads every third cycle and writes every fourth. The top's
       ``workload`` run gathers at the full sustained rate with a record every
       cycle, and the top's drop analysis counts each partition at its own
       run's power.
     - ``tb/jmem_bank_tb.sv`` ``+test=workload`` (fails on any credit stall)
       and ``tb/jmem_tb.sv`` ``+test=workload`` (fails if ``rec_ready`` is
       ever low). The drop checks of ``signoff/jmem_bank.toml`` and
       ``signoff/jmem.toml`` use them: partition 0.074% at 43.99 mW
       (``50b9d45``), top 0.92% at 206.35 mW with each partition at its own
       run's power (``91f5b5a``).
   * - R4
     - With one fixed-point scale per field, jerk keeps 7 magnitude bits.
       Every particle below 1/254 of the largest jerk stores zero, and its
       position prediction falls to second order.
     - serious
     - Acceleration, jerk and mass are short floating point in the same
       widths. Each axis takes five stages with the exponent shift after the
       multiply, and the partition's latency stays 12 cycles.
     - ``tb/jmem_bank_tb.sv`` ``+test=vectors`` against
       ``tests/cases/bank_pred.memh`` from the reference model, with the
       extreme mantissas and exponents, small and encounter-like acceleration
       and jerk. ``make refcheck`` for the accuracy of the format.
   * - R5
     - ``aresetn`` falling 0.2 ns before the core edge that loads a header
       write clears the slave's enable, address and data inside the header
       flops' setup window, and the header is written half new. An
       asynchronously cleared ``rec_ready`` or ``nbr_valid`` falls
       mid-cycle, outside the port budgets.
     - serious
     - Both resets assert and release on their own domain's clock edge
       through a two-flop synchronizer, a fixed number of cycles after the
       pin changes. Handshakes in progress complete until then.
     - ``tb/jmem_tb.sv`` ``+test=resets`` and ``+test=resets +seed=3
       +verilator+rand+reset+2``: a header write with ``aresetn`` falling in
       every cycle of the transfer in both ``aclk`` phases, and both resets
       together and staggered, each at its minimum length
   * - R6
     - With slots 3 and 7 selected and slot 7 of length 0, no word carries
       slot 7's end flag. A gather that waits for it never ends, and every
       later configuration write gets SLVERR.
     - serious
     - A selected slot of length 0 gives one word with ``nbr_last`` and
       ``nbr_empty``. A gather ends when the sequencer is done and the ROB
       and skid buffer are empty. An empty mask completes at once.
     - ``tb/jmem_tb.sv`` ``+test=lists`` (empty lists and an empty mask, BUSY
       clear within 20 cycles) and ``+test=random +seed=1`` (random masks
       with empty slots)
   * - R7
     - A record for particle 37 whose handshake falls in the cycle a read of
       37 is checked can only be seen combinationally, leaving 4 ns for about
       1.1 mm of wire, the compare and the decision. A registered
       ``nbr_ready`` that falls while word A is on the port lets the block
       load word B over A.
     - serious
     - A record counts as accepted once it sits in the input register, which
       the compare includes, and a read checked in the handshake cycle
       returns the old record. The east stage is a two-entry skid buffer.
     - ``tb/jmem_tb.sv`` ``+test=ordering`` (record handshake swept across
       the issue decision of four indices) and ``+test=gather``
       (``nbr_ready`` falling with a word on the port, every stall length).
       ``make model`` and ``make model-east-overwrite``.
   * - R8
     - A list word accepted in the cycle a start takes effect writes the
       single-port list macro on the same edge as the sequencer's first read.
     - serious
     - A start takes effect only once the list-load path is empty, and
       ``list_ready`` is low while a start is pending.
     - ``tb/jmem_tb.sv`` ``+test=lists``: a list load ending at 15 offsets
       around the START write, and a word offered during a gather
   * - R9
     - A band-facing row of macros leaves 1,720 - 2 x 784.48 = 151 um of edge
       for about 490 pins. At two tracks a pin on Metal2 and Metal4
       (0.48 um) they need 314 slots of edge before any halo.
     - serious
     - The four macros form one column on the partition's outer side, as two
       facing pairs with an interface channel each. The logic region lies on
       the inner side, and its band-facing edge of about 930 um carries all
       482 pins.
     - ``make check-floorplan-bank`` (pin sides, utilization, macro
       orientation) on the partition's placed design, and ``make
       ci-early-bank``
   * - R10
     - Balancing the band's sinks to the bare partition clock pins leaves the
       partition registers 1.4 to 2.3 ns later than the ROB and port
       registers, against a skew limit of 0.7 ns.
     - serious
     - Each partition clock pin is a sink with that partition's measured
       insertion at each corner, and the top delays its own sinks to match.
       Expected total about 3.7 ns of 5.1 ns.
     - ``make check-clock-tree FLAT_FROM=signoff`` on the routed levels:
       insertion 3.729 ns slow and 1.744 ns fast, skew 0.572 and 0.342 ns
       (``91f5b5a``)
   * - R11
     - A core reset alone can swallow an AXI4-Lite access that the slave took
       just before the reset acts, so that the write is cut off halfway or
       its response never comes. It can also let the slave take an access
       after the reset has begun, into registers about to be cleared.
     - serious
     - Quiesce. ``core_rst`` follows ``rst_req`` six ``clk`` cycles later. No
       ready is raised while ``rst_req`` or a quiesce stage is high, except
       for a STATUS read. An access whose ready was raised before completes
       at the first ``aclk`` edge after ``rst_req``, lands by edge 6 and gets
       its response by edge 8, before ``core_rst`` acts at edge 9.
     - ``tb/jmem_tb.sv`` ``+test=resets``: a core reset at every offset from
       4 cycles before to 8 after an AXI4-Lite write, and during a read of
       another register. ``+test=axi``: both resets in test mode.
   * - R12
     - With every 32-bit load word writing two entries, reloading a list of
       odd length writes one entry past its end, over the first entry of the
       list that follows.
     - serious
     - ``list_data[31]`` set marks the upper entry absent. Only entry
       ``ptr`` is written and the pointer advances by one.
     - ``tb/jmem_tb.sv`` ``+test=lists``: odd-length lists reloaded between
       two others, each gathered after the reload
   * - R13
     - ``nbr_ready`` enters a port register, so the skid buffer learns one
       cycle late whether the shown word was taken. A buffer that shows its
       head entry and pops when the registered ready is high sends a word
       twice: shown and taken in one cycle, shown and taken again in the
       next, then popped.
     - serious
     - Late select. The skid buffer keeps the shown word and its successor,
       the registered ready selects between them through a multiplexer after
       the skid registers, and a new word goes into the register not shown.
     - ``make model``: every east word transferred exactly once and in order,
       and a shown word stays until its transfer. ``make model-east-pop``
       shows the popping buffer failing. ``tb/jmem_tb.sv`` ``+test=gather``
       (every stall length), and every run of ``tb/jmem_tb.sv`` fails on a
       shown word that changes before its handshake.
   * - R14
     - A read of index ``i`` waits as long as records of ``i`` keep being
       accepted, because each enters the table before the previous write
       leaves it. The rule that a read held by a pending write always clears
       holds only when records of that index stop.
     - serious
     - The read issues within 4 cycles of the last accepted record of its
       index. The wait is bounded because the corrector sends one record per
       particle per block step, which the integration requirements state.
     - ``make model``: the cycle model's bound ``WAIT_BOUND``.
       ``tb/jmem_tb.sv`` ``+test=ordering``: records every cycle on a hot set
       of 24 indices while gathers read it, and two or three records for one
       index in flight.
   * - R15
     - The 1.5:1 core over two partitions of 1,640.16 x 994.14 um and the
       423.36 um band is 3,617.28 um wide, and the partitions with their
       channels take 3,349.92 um. The 267.36 um east strip holds no cells,
       so it is a plain channel over the 40 um limit.
     - serious
     - The partition is lower and wider at the same 53%. The interface
       channels are 89.7 um and the two macro pairs stand 4 um apart, so the
       partition is 1,704.96 x 956.34 um and 24.48 um stay east of the
       partitions. Channels of 81 um with 20 um between the pairs overflowed
       at their mouths, and the review found the channels' tracks short once
       the rails' via stacks are counted, so the gap was narrowed and the
       horizontal layers keep more tracks in global routing.
     - ``make check-floorplan-top``: 16 rules pass on the top of
       ``6d11f4b``, 24.48 um east of the partitions. ``make
       check-floorplan-bank`` passes, and the partition's global route ends
       without overflow (``runs/bank_outline.rst``)
   * - M1
     - A depth table that rules out depth 7 contradicts its own formula
       ``64*H/ROB_DEPTH + 18`` (hold ``H``), by which only depth 6 is
       marginal.
     - minor
     - With the reservation at the list read (R2) the hold is 17 cycles.
       Depth 6 gives about 199 cycles, depth 7 about 173 and depth 8 about
       154. The default is 8.
     - ``FIGURE list64_cycles`` of ``tb/jmem_tb.sv`` ``+test=workload``; at
       depth 7 the testbench measured 185 cycles (``runs/rob_depth.rst``)
   * - M2
     - The partition has no bank number, so it cannot rebuild the 11-bit
       index of the prediction word.
     - minor
     - The index is kept in the ROB entry from issue.
     - Every run of ``tb/jmem_tb.sv`` compares each word whole, index field
       included
   * - M3
     - ``dt`` wraps at 2,048, so a step of 2,048 units reads as ``dt`` = 0.
     - minor
     - The host keeps steps at most 1,024 units. The predictor is bit exact
       for every ``dt`` from 0 to 2,047, with a 31-bit ``d3``.
     - ``tb/jmem_bank_tb.sv`` ``+test=vectors``: ``dt`` = 0, 1, 1,024 and
       2,047, and ``t0`` above the block time
   * - M4
     - Word-granular list loads waste entries, so 32 lists of odd length
       need more than 1,024 words.
     - minor
     - The load pointer counts entries and the list macros' bit masks write
       single entries.
     - ``tb/jmem_tb.sv`` ``+test=lists``: single entries with the upper half
       absent, odd lengths, the wrap at entry 2,047
   * - M5
     - A record buffer of one record makes a random 64-entry list take about
       205 cycles.
     - minor
     - The buffer holds two records, with two credits per bank.
     - ``tb/jmem_bank_tb.sv`` ``+test=credits`` (``FIGURE
       saturated_read_cycles``, fails below one read per three cycles) and
       ``FIGURE list64_cycles`` of ``tb/jmem_tb.sv`` ``+test=workload``
   * - M6
     - A gather that ends at its last issue lets a block-time write land while
       predictions still read the block time.
     - minor
     - A gather runs until its last word has left, and writes are refused
       until then.
     - ``tb/jmem_tb.sv`` ``+test=axi``: writes refused during a gather, reads
       answered, registers unchanged afterwards
   * - M7
     - The ``aclk_en`` phase is unstated, and the input drives the clock gate
       without a register.
     - minor
     - ``aclk_en`` is registered, and its phase is stated one cycle ahead of
       the ``aclk`` edge.
     - Every run of ``tb/jmem_tb.sv`` fails when an AXI4-Lite output changes
       at a ``clk`` edge that is not an ``aclk`` edge. The seed sets the
       phase.
   * - M8
     - A header with base plus length beyond 2,048 wraps silently into
       another list.
     - minor
     - Refused with SLVERR, header unchanged.
     - ``tb/jmem_tb.sv`` ``+test=axi``: header limits
   * - M9
     - STATUS cannot be read during a core reset.
     - minor
     - The slave answers STATUS reads itself, with CORE_RESET.
     - ``tb/jmem_tb.sv`` ``+test=resets``: STATUS polled throughout a core
       reset
   * - M10
     - Record macro data and bit-mask inputs need about 1.05 ns of hold at the
       slow corner, not the 0.85 ns of the address inputs.
     - minor
     - The record bit masks are tied high, since records are written whole.
       Delay cells near the pins pay the data hold.
     - Hold timing of ``signoff/jmem_bank.toml`` at both corners: +0.075 ns
       slow and +0.005 ns fast (whole run on ``1a9634c``,
       ``runs/bank_outline.rst``)
   * - M11
     - The macro read path has only about 1.1 ns of margin at the slow corner.
     - minor
     - Each macro and its capture flops hang on one clock branch, so skew
       does not eat the margin.
     - Setup timing of ``signoff/jmem_bank.toml`` at the slow corner: +0.004 ns
       (whole run on ``1a9634c``, ``runs/bank_outline.rst``)
   * - M12
     - The stock grid's 2.2 um straps cannot carry about 35 mA a tap.
     - minor
     - Each rail takes at least 20% of TopMetal2 and 10% of the top's
       TopMetal1 pitch, and the metal leaving a tap is at least 10 um wide.
     - Drop of ``signoff/jmem.toml``: 0.92%, passes; ``make check-em``
       passes on every layer (worst 0.584 of the limit, Metal1 rails,
       ``91f5b5a``) once the rail via stacks of two grids closer than 60 um
       are paired
   * - M13
     - About 500 nets cross the band's centre line.
     - minor
     - With the partition pins near the centre they take about a third of the
       Metal3 and Metal5 tracks of a 300 um band. The band's height is set
       from that count.
     - Global-route overflow of the top: 0 at 359.10 um only through detours
       round the band, which the partitions' obstructions now forbid; 0 after
       five rounds with a band of 423.36 um, set from the crossings and the
       tracks that the TopMetal1 straps' via stacks leave (``make top-grt``,
       ``51cfea1``, ``runs/top_route.rst``)
   * - Q1
     - Spare scan flops with their clock and scan enable tied sit on no chain
       and see no clock, so the floorplan and scan check, ``make check-scan``,
       ``make check-clock-tree`` and the constraint checks fail at both levels.
     - serious
     - The spare cells are made after global placement and before the chains
       are stitched. Each spare flop is clocked from ``clk``, its scan enable
       hangs on ``scan_en``, the stitch takes it into its chain, and only D and
       the reset are tied.
     - ``make check-scan`` and ``make check-scan-bank`` on netlists with the
       spare flops (20 a partition, 34 at the top), the floorplan and scan
       check at both levels, ``make check-clock-tree`` with release 1.3's top
       over a partition with spare flops, and sign-off of the partition with
       its spare flops (equivalence, structure, clocks and gate simulation
       passing), all on the spare cells' trial build of
       ``runs/cell_recovery.rst``. On release 1.4 ``make check-scan``, the
       floorplan and scan check at both levels, ``make check-clock-tree`` and
       sign-off at both levels pass (``runs/release_1_4.rst``)
   * - Q2
     - Moving the record macros' clock earlier to save their hold cells is
       capped near 0.2 ns, since the flat skew limit of 0.7 ns counts the
       macro clock pins and the macros become the earliest sinks after about
       0.14 ns, against 0.85 to 1.05 ns of hold that the macro inputs need.
     - minor
     - The plan proposes no advance. The macros' hold cells are judged by cause
       (``make repair-classes``): the address and enable nets already share
       their delay cells before the fanout to four macros, and the hook's cell
       has the most delay per area in the kit.
     - ``make check-clock-tree`` (flat skew with the macro clock pins): 0.614
       ns on release 1.3, 0.622 ns with release 1.3's top over the spare
       cells' trial partition (``runs/cell_recovery.rst``), 0.659 ns on
       release 1.4 (``runs/release_1_4.rst``)
   * - Q3
     - Shared ties and fewer diodes move the partition's standard-cell area by
       about 5% and the top's by about 10%, beyond the 2% within which
       sign-off's ``record`` check holds the main figures of
       ``runs/signoff.csv``.
     - serious
     - A development build of the final flow is recorded with ``signoff run
       --record`` at both levels, and the file is committed with the release
       commit before the release build.
     - The ``record`` check failed as foreseen on the partitions of the
       development builds (cell area 302,170 and 305,503 against 316,300 um2,
       ``runs/cell_recovery.rst``). The partition of ``fdeb4c3`` was recorded
       with ``--record`` and then passed the ``record`` check (19 of 19,
       ``runs/repair_layout.rst``). The top was recorded on the layout of
       ``497daf0`` (``a652020``), and release 1.4 passed the ``record`` check at
       both levels (19 of 19 and 23 of 23, ``runs/release_1_4.rst``)
   * - Q4
     - The top's TopMetal1 straps over the mirrored east partitions lie about
       24 um east of the band's straps modulo the 75.6 um pitch, so joining them
       on the band's x needs a jog on the layer that crosses the partitions.
     - minor
     - The band's straps east of the centre channel take the east column's
       offset, confirmed from the floorplan log, and each band strap becomes one
       shape with the partition straps north and south of it.
     - TopMetal1 offsets of the floorplan log (west 5.00 um, east 26.12 um from
       the column's edge; ``runs/grid_west.rst``) and the grid step's
       band-crossing and via-stack checks. IR and EM of release 1.4, whose top
       has the joined straps: worst drop 4.61 mV at 1.25 times and current
       density 0.445 of the budget (``make report-power``, ``make check-em``,
       ``runs/release_1_4.rst``)


Mutants out of reach
====================

Two mutants of the pending-write table survive every run of
``tb/jmem_tb.sv``, and no sequence at the top's ports can catch them: bank 0's
acknowledge failing to clear entry 5, and ``room`` held high. A record's entry
is allocated in the cycle after its handshake and stays valid until the end of
the cycle in which its acknowledge sits in the top's port register, three
cycles more, because the partition performs every write a fixed number of
cycles after it leaves the top. With at most one record per cycle, an
allocation finds at most three valid entries and takes the lowest free one,
so entries 4 to 7 are never used. For the same reason the count behind
``room`` (``rec_ready`` and the entries valid in the next cycle) reaches at
most four against a limit of seven, and ``room`` never falls.

A reset changes neither bound. ``rec_ready`` is low from the cycle after
``rst_req`` rises, and the last accepted record is written and acknowledged
before ``core_rst`` clears the table. After the release, a record reaches the
partition's request register only once the partition's pin register has let
go of reset, so no write is dropped. The mutation proof gives up on both
after eight cycles from a start of zeros, so they are counted as survivors
rather than as proved equivalent.
