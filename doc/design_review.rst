==========================
Annonay-JMEM design review
==========================

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
store's own hazards. Each row is a fault shown with its failing case, and the
plan now carries its fix. R11 and R12 were found later, on the fixed reset and
list-load rules, and were handled the same way.

Severity is serious where the block would miss a requirement or lose data, and
minor otherwise. A test or run marked planned does not exist yet. Until it
exists and passes, a serious row is open.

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
       power-of-two stride up to 512 now places 16 entries in each bank.
     - ``tb/jmem_tb.sv`` run ``test=r1_stride`` (planned, not yet run)
   * - R2
     - An ROB entry was held from issue to the output handshake, about 16
       cycles, so depth 8 sustained only 0.5 neighbors per cycle. An entry
       read while the ROB was full could wait and leave 30 cycles after its
       list read.
     - serious
     - The ROB releases into a two-entry skid buffer. An entry is reserved at
       the list read, so a list word is read only when the ROB can take it,
       and no read entry waits for ROB space. The hold is then about 17
       cycles. Burst rate (one per cycle) and sustained rate
       (``ROB_DEPTH``/17) are stated apart.
     - ``tb/jmem_tb.sv`` run ``test=workload``, figures ``list64_cycles``
       and ``nbr_latency_cycles``, and the issue-pipeline model of
       ``make model`` (both planned, not yet run)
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
     - ``tb/jmem_bank_tb.sv`` run ``test=workload`` and ``tb/jmem_tb.sv``
       run ``test=workload``, feeding the drop checks of
       ``signoff/jmem_bank.toml`` and ``signoff/jmem.toml`` (planned, not yet
       run)
   * - R4
     - With one fixed-point scale per field, jerk keeps 7 magnitude bits.
       Every particle below 1/254 of the largest jerk stores zero, and its
       position prediction falls to second order.
     - serious
     - Acceleration, jerk and mass are short floating point in the same
       widths. Each axis stage gains an exponent alignment, one more cycle,
       18 cycles in all.
     - ``tb/jmem_bank_tb.sv`` run ``test=predict`` against the reference
       model, with jerk and acceleration spread over every exponent (planned,
       not yet run)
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
     - ``tb/jmem_tb.sv`` runs ``test=reset_axi`` and ``test=reset_both``,
       each reset at its minimum length in every cycle of a transfer between
       ``clk`` and ``aclk`` (planned, not yet run)
   * - R6
     - With slots 3 and 7 selected and slot 7 of length 0, no word carries
       slot 7's end flag. A gather that waits for it never ends, and every
       later configuration write gets SLVERR.
     - serious
     - A selected slot of length 0 gives one word with ``nbr_last`` and
       ``nbr_empty``. A gather ends when the sequencer is done and the ROB
       and skid buffer are empty. An empty mask completes at once.
     - ``tb/jmem_tb.sv`` run ``test=empty`` (planned, not yet run)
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
     - ``tb/jmem_tb.sv`` runs ``test=hazard`` and ``test=backpressure``, and
       the message model of ``make model`` (planned, not yet run)
   * - R8
     - A list word accepted in the cycle a start takes effect writes the
       single-port list macro on the same edge as the sequencer's first read.
     - serious
     - A start takes effect only once the list-load path is empty, and
       ``list_ready`` is low while a start is pending.
     - ``tb/jmem_tb.sv`` run ``test=load_start`` and the message model of
       ``make model`` (planned, not yet run)
   * - R9
     - A band-facing row of macros left 1,720 - 2 x 784.48 = 151 um of edge
       for about 490 pins. At two tracks a pin on Metal2 and Metal4
       (0.48 um) they need 314 slots of edge before any halo.
     - serious
     - The four macros form one column on the partition's outer side, as two
       facing pairs with an interface channel each. The logic region lies on
       the inner side, and its band-facing edge of about 930 um carries all
       482 pins.
     - The floorplan check in CI (pin sides, utilization, macro orientation)
       on the partition's placed design, and
       ``signoff run signoff/jmem_bank.toml --early`` (planned, not yet run)
   * - R10
     - Balancing the band's sinks to the bare partition clock pins leaves the
       partition registers 1.4 to 2.3 ns later than the ROB and port
       registers, against a skew limit of 0.7 ns.
     - serious
     - Each partition clock pin is a sink with that partition's measured
       insertion at each corner, and the top delays its own sinks to match.
       Expected total about 3.7 ns of 5.1 ns.
     - The flat clock check over both levels after the top's clock tree
       (planned, not yet run)
   * - R11
     - A core reset alone can swallow an AXI4-Lite access that the slave took
       just before the reset acts, so that the write is cut off halfway or
       its response never comes. It can also let the slave take an access
       after the reset has begun, into registers about to be cleared.
     - serious
     - Quiesce. ``core_rst`` follows ``rst_req`` six ``clk`` cycles later.
       From the first ``aclk`` edge after ``rst_req`` rises until ``core_rst``
       has fallen, the slave takes only STATUS reads. An access taken before
       completes, lands and gets its response within the six cycles.
     - ``tb/jmem_tb.sv`` run ``test=reset_core``, with an access started in
       each cycle around ``rst_req`` (planned, not yet run)
   * - R12
     - Every 32-bit load word wrote two entries. Reloading a list of odd
       length therefore wrote one entry past its end, over the first entry of
       the list that follows.
     - serious
     - ``list_data[31]`` set marks the upper entry absent. Only entry
       ``ptr`` is written and the pointer advances by one.
     - ``tb/jmem_tb.sv`` run ``test=load_start``, reloading an odd-length
       list and gathering the next one (planned, not yet run)
   * - M1
     - The plan said ROB depth 7 misses 180 cycles. By its own formula it did
       not, and only depth 6 was marginal.
     - minor
     - Arithmetic corrected. With the reservation at the list read (R2) the
       hold is about 17 cycles. Depth 6 gives about 199 cycles, depth 7 about
       173 and depth 8 about 154.
     - ``list64_cycles`` of ``tb/jmem_tb.sv`` run ``test=workload``
       (planned)
   * - M2
     - The partition has no bank number, so it cannot rebuild the 11-bit
       index of the prediction word.
     - minor
     - The index is kept in the ROB entry from issue.
     - The index field is checked in every run of ``tb/jmem_tb.sv``
       (planned)
   * - M3
     - ``dt`` wraps at 2,048, so a step of 2,048 units reads as ``dt`` = 0.
     - minor
     - The host keeps steps at most 1,024 units, and the prediction is
       specified up to ``dt`` = 1,024.
     - ``tb/jmem_bank_tb.sv`` run ``test=predict`` with ``dt`` = 0 and
       1,024 and a block time wrapping past 2,047 (planned)
   * - M4
     - Word-granular list loads waste entries, so 32 lists of odd length
       need more than 1,024 words.
     - minor
     - The load pointer counts entries and the list macros' bit masks write
       single entries.
     - ``tb/jmem_tb.sv`` run ``test=load_start`` (planned)
   * - M5
     - A record buffer of one record makes a random 64-entry list take about
       205 cycles.
     - minor
     - The buffer holds two records, with two credits per bank.
     - ``list64_cycles`` of ``tb/jmem_tb.sv`` run ``test=workload``
       (planned)
   * - M6
     - A gather that ends at its last issue lets a block-time write land while
       predictions still read the block time.
     - minor
     - A gather runs until its last word has left, and writes are refused
       until then.
     - ``tb/jmem_tb.sv`` run ``test=regs`` (planned)
   * - M7
     - The ``aclk_en`` phase was unstated, and the input drove the clock gate
       without a register.
     - minor
     - ``aclk_en`` is registered, its phase is stated one cycle ahead of the
       ``aclk`` edge, and the testbench asserts it.
     - Assertion in every run of ``tb/jmem_tb.sv`` (planned)
   * - M8
     - A header with base plus length beyond 2,048 wrapped silently into
       another list.
     - minor
     - Refused with SLVERR, header unchanged.
     - ``tb/jmem_tb.sv`` run ``test=regs`` (planned)
   * - M9
     - STATUS could not be read during a core reset.
     - minor
     - The slave answers STATUS reads from its own domain, with CORE_RESET.
     - ``tb/jmem_tb.sv`` run ``test=reset_core`` (planned)
   * - M10
     - Record macro data and bit-mask inputs need about 1.05 ns of hold at the
       slow corner, not the 0.85 ns planned.
     - minor
     - The record bit masks are tied high, since records are written whole.
       Delay cells near the pins pay the data hold.
     - Hold timing of ``signoff/jmem_bank.toml`` at both corners (planned)
   * - M11
     - The macro read path has only about 1.1 ns of margin at the slow corner.
     - minor
     - Each macro and its capture flops hang on one clock branch, so skew
       does not eat the margin.
     - Setup timing of ``signoff/jmem_bank.toml`` at the slow corner
       (planned)
   * - M12
     - The stock grid's 2.2 um straps cannot carry about 35 mA a tap.
     - minor
     - Each rail takes at least 20% of TopMetal2 and 10% of the top's
       TopMetal1 pitch, and the metal leaving a tap is at least 10 um wide.
     - Drop check of ``signoff/jmem.toml`` and the project's
       electromigration script (planned)
   * - M13
     - About 500 nets cross the band's centre line.
     - minor
     - With the partition pins near the centre they take about a third of the
       Metal3 and Metal5 tracks of a 300 um band. The band's height is set
       from that count.
     - Global-route overflow of the top (planned)
