======================
Annonay-JMEM interface
======================

The block has three valid/ready ports in the core clock domain, a 32-bit
AXI4-Lite slave on ``aclk``, and the clock, reset and test pins. Corrected
records and list words enter on the west edge, predicted neighbors leave on the
east edge. Formats, cycle numbers and the clocking are those of the
`specification <plan.rst>`_.

On every valid/ready port a transfer takes place at a ``clk`` rising edge at
which both valid and ready are high. Once valid is high it stays high, and the
data stays unchanged, until the transfer. The block keeps this rule on
``nbr_`` and requires it on ``rec_`` and ``list_``. Every functional input is
captured in a register at the boundary. Every functional output is driven from
a register, except the ``nbr_`` outputs, which pass one multiplexer after their
registers (see `Output word`_). No input reaches an output combinationally.


Top ports
=========

Budgets are input and output delays in ``func`` mode, counted from the mean
clock arrival at the port registers, with minimum delays of 0 ns. Ports without
a budget of their own are held to 40% of their clock's period in ``func`` and
``shift``. Inputs are driven by ``sg13g2_buf_4``. Outputs carry 10 fF on the
east edge and 20 fF elsewhere.

.. list-table:: Ports of ``jmem``
   :header-rows: 1
   :widths: 22 6 7 9 10 12 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - SW corner
     -
     - core clock in ``func``, ``scan_clk`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     - clk
     - SW corner
     - 40%
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - aclk
     - SW corner
     - 40%
     - AXI4-Lite reset, active low
   * - ``aclk_en``
     - in
     - 1
     - clk
     - west
     - 4.2 ns
     - AXI4-Lite clock phase, high in every second cycle
   * - ``rec_valid``
     - in
     - 1
     - clk
     - west
     - 4.2 ns
     - corrected record offered
   * - ``rec_ready``
     - out
     - 1
     - clk
     - west
     - 4.2 ns
     - the table can take a record
   * - ``rec_index``
     - in
     - 11
     - clk
     - west
     - 4.2 ns
     - particle index
   * - ``rec_data``
     - in
     - 256
     - clk
     - west
     - 4.2 ns
     - record
   * - ``list_valid``
     - in
     - 1
     - clk
     - west
     - 4.2 ns
     - list word offered
   * - ``list_ready``
     - out
     - 1
     - clk
     - west
     - 4.2 ns
     - list words accepted
   * - ``list_data``
     - in
     - 32
     - clk
     - west
     - 4.2 ns
     - one or two list entries
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - aclk
     - west
     - 7.6 ns
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 8
     - aclk
     - west
     - 7.6 ns
     - byte address, bits [1:0] ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - aclk
     - west
     - 7.6 ns
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - aclk
     - west
     - 7.6 ns
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - aclk
     - west
     - 7.6 ns
     - must be 4'hf
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - aclk
     - west
     - 7.6 ns
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - aclk
     - west
     - 7.6 ns
     - OKAY (2'b00) or SLVERR (2'b10)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - aclk
     - west
     - 7.6 ns
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - aclk
     - west
     - 7.6 ns
     - byte address, bits [1:0] ignored
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - aclk
     - west
     - 7.6 ns
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - aclk
     - west
     - 7.6 ns
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - aclk
     - west
     - 7.6 ns
     - OKAY or SLVERR
   * - ``nbr_valid``
     - out
     - 1
     - clk
     - east
     - 3.4 ns
     - prediction offered
   * - ``nbr_ready``
     - in
     - 1
     - clk
     - east
     - 3.4 ns
     - force pipelines accept
   * - ``nbr_data``
     - out
     - 190
     - clk
     - east
     - 3.4 ns
     - prediction word
   * - ``nbr_slot``
     - out
     - 5
     - clk
     - east
     - 3.4 ns
     - slot of the list
   * - ``nbr_last``
     - out
     - 1
     - clk
     - east
     - 3.4 ns
     - last entry of its slot
   * - ``nbr_empty``
     - out
     - 1
     - clk
     - east
     - 3.4 ns
     - word of an empty slot
   * - ``scan_en``
     - in
     - 1
     - clk
     - west
     - 40%
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - clk
     - west
     - 40%
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 10
     - clk
     - west
     - 40%
     - chain inputs, [1:0] top, [2b+3:2b+2] bank ``b``
   * - ``scan_out``
     - out
     - 10
     - clk
     - west
     - 40%
     - chain outputs, same mapping

The AXI4-Lite port has no protection signals. Its budgets are counted against
``aclk``.

List load word
--------------

.. list-table:: ``list_data``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Use
   * - [10:0]
     - index written to entry ``ptr``
   * - [15:11]
     - ignored
   * - [26:16]
     - index written to entry ``ptr+1``
   * - [30:27]
     - ignored
   * - [31]
     - 1: the upper entry is absent, only entry ``ptr`` is written

A list entry holds the index in bits [10:0] and zero in bits [15:11]. The
pointer advances by 2 per word, or by 1 when bit 31 is set, modulo 2,048.
Entry ``e`` lies in list macro ``e[1]``, word ``e[10:2]``, half ``e[0]``, so
one word writes at most one word of each macro.

Output word
-----------

``nbr_data`` is the 190-bit prediction word. Words leave in ascending slot
order, and within a slot in list order. ``nbr_slot`` gives the slot,
``nbr_last`` marks the last word of each slot, and ``nbr_empty`` marks the
single word of a selected slot of length 0, which carries ``nbr_last`` = 1 and
``nbr_data`` = 0 (index field included).

The port moves one word per cycle while ``nbr_ready`` stays high. A word is
transferred at each ``clk`` edge at which ``nbr_valid`` and ``nbr_ready`` are
both high, and the next word, if one is held, is shown in the following cycle.
``nbr_ready`` enters a port register, so the skid buffer learns one cycle late
whether its shown word was taken. It therefore keeps the shown word and its
successor in two registers. ``nbr_data``, ``nbr_slot``, ``nbr_last`` and
``nbr_empty`` are driven from these two registers through one 2:1
multiplexer. Its select, and ``nbr_valid``, are decoded from flops only (the
``nbr_ready`` port register, the shown pointer, the shown-valid flag and the
word count). A new word is always written into the register that is not
shown. The ``nbr_last`` and ``nbr_empty`` bits of both registers are cleared
by the core reset, so these two outputs are 0 from the reset until the first
word. While ``nbr_valid`` is low they are 0 or repeat the flags of a word
transferred since the reset. ``nbr_data`` and ``nbr_slot`` are undefined while
``nbr_valid`` is low.


Partition ports
===============

Cycle numbers are those of the read pipeline in the
`specification <plan.rst>`_, counted from the list read. The partition's
budgets are the project's own and are set in the partition's ``func``
constraints (``constraints/jmem_bank_func.sdc``, commit 13c3f6f). They are
counted from the mean clock arrival at the partition's port registers, with
minimum delays of 0 ns.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 55 20 25

   * - Ports
     - Delay
     - Taken by the top
   * - ``req_valid``, ``req_write``, ``req_addr``, ``req_tag``, ``req_wid``,
       ``req_data``
     - input
     - 6.8 ns
   * - ``ret_valid``, ``ret_tag``, ``ret_data``
     - output
     - 6.0 ns

The request inputs leave the partition 1.67 ns for its input buffer, setup,
uncertainty and the spread of its port registers around the mean arrival. The
other ports are held to 40% of the clock period. *Measured wire delays across
the partition boundary: to be filled from the top's placed design.*

.. list-table:: Ports of ``jmem_bank``
   :header-rows: 1
   :widths: 16 6 7 71

   * - Port
     - Dir
     - Width
     - Function and timing
   * - ``clk``
     - in
     - 1
     - core clock, clock pin at the logic region's inner corner
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, driven from a register in the top and
       registered again at the pin. One low cycle resets the partition.
   * - ``blk_time``
     - in
     - 11
     - block time from the BLK_TIME register, static during a gather
   * - ``req_valid``
     - in
     - 1
     - request in cycle 2, at most one per cycle, no read without a credit
   * - ``req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``req_addr``
     - in
     - 9
     - bank address ``index[10:2]``
   * - ``req_tag``
     - in
     - 4
     - ROB entry of a read
   * - ``req_wid``
     - in
     - 3
     - table entry of a write
   * - ``req_data``
     - in
     - 256
     - record of a write
   * - ``req_credit``
     - out
     - 1
     - one-cycle pulse, registered, in the cycle after the predictor takes a
       record: one record-buffer slot freed
   * - ``wr_done``
     - out
     - 1
     - one-cycle pulse, registered, in cycle 4: the write is performed
   * - ``wr_id``
     - out
     - 3
     - ``req_wid`` of that write, held until the next write's ``wr_done``
   * - ``ret_valid``
     - out
     - 1
     - one-cycle pulse, registered, in cycle 15 with an empty record buffer
       and an idle predictor
   * - ``ret_tag``
     - out
     - 4
     - ``req_tag`` of that read, valid only while ``ret_valid`` is high
   * - ``ret_data``
     - out
     - 179
     - prediction word bits [178:0], valid only while ``ret_valid`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied low in the RTL

The ``req_`` signals are driven in cycle 2 from the top's issue registers
through the crossbar without a register between, and sit in the partition's
request register in cycle 3. The partition performs each request on the edge
that opens cycle 4, in all four record macros, one request per cycle, in
channel order. A write raises ``wr_done`` and ``wr_id`` in cycle 4.

A read's record is held in the capture flops at the macro outputs in cycle 5
and written into the next entry of the record buffer in cycle 6. The
predictor takes a record at most every third cycle, from the capture flops
when the buffer is empty and otherwise from the oldest entry, and
``req_credit`` is high in the cycle after each take. The record is also written
into its entry when the predictor takes it at once, because the predictor
reads its fields from the entry until four cycles after the take. A new record
can reach that entry five cycles after the take at the earliest, because its
read cannot be sent before the cycle in which ``req_credit`` is high.

Returns leave in the order of the partition's reads, 12 cycles after the
request register when the buffer is empty and the predictor idle, and later
when a record waits in the buffer. The return register is loaded one axis per
cycle, so parts of ``ret_tag`` and ``ret_data`` change in the two cycles
before ``ret_valid`` and they must be taken only with it. The top never sends
a read without a credit, and a partition's behaviour on a third buffered
record is not specified.

The partition registers ``rst_n`` at its pin. In a cycle in which that
register holds reset, a request in the request register is dropped with no
SRAM access and no ``wr_done``, and the record buffer, the predictor sequence
and every output pulse are cleared at the end of that cycle. After reset the
record buffer is empty and ``req_credit``, ``wr_done`` and ``ret_valid`` are
low. Pulses from before the reset can still leave in the cycle in which the
pin falls and in the next one.


Registers
=========

The AXI4-Lite slave decodes byte addresses from ``awaddr[7:2]`` and
``araddr[7:2]``, and ignores address bits [1:0]. Every register is 32 bits. Reserved bits read as 0 and are
ignored on write. The registers other than STATUS lie in the core domain and
take their reset values from the core reset.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 8 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - W
     - 0
     - bit 0 START: 1 starts a gather with SLOT_MASK, 0 has no effect. Reads
       return 0.
   * - 0x04
     - SLOT_MASK
     - RW
     - 0
     - bit ``s`` selects slot ``s``
   * - 0x08
     - BLK_TIME
     - RW
     - 0
     - [10:0] block time
   * - 0x0C
     - LIST_PTR
     - RW
     - 0
     - [10:0] next entry to be loaded. A read returns the pointer advanced by
       every list word accepted up to and including its own handshake edge,
       and by none after it.
   * - 0x10
     - STATUS
     - R
     - see below
     - bit 0 BUSY, bit 1 CORE_RESET, bit 2 LOAD_EMPTY
   * - 0x80 + 4s
     - HDR[s], s = 0 to 31
     - RW
     - 0
     - [10:0] base entry, [27:16] length (0 to 2,048)

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - a start is pending or a gather runs. It clears at edge W+1, where W is
       the ``clk`` edge of the last word's handshake, so a read whose
       handshake is at edge W+2 or later returns 0.
   * - 1
     - CORE_RESET
     - a core reset is pending or active. A read whose handshake is at edge 3
       to edge ``L+8`` of the core reset sequence in the `specification
       <plan.rst>`_ returns 1, and earlier or later reads return 0.
   * - 2
     - LOAD_EMPTY
     - the list-load path holds no word. A word stays one cycle in the load
       register, so a read returns 0 exactly when a list word's handshake is
       on the edge before the read's handshake.

After a core reset STATUS reads BUSY = 0, CORE_RESET = 0 and LOAD_EMPTY = 1.
The slave answers every STATUS read itself, also during a core reset, from
BUSY, CORE_RESET and LOAD_EMPTY sampled at the read's handshake edge. BUSY and
LOAD_EMPTY show the core's state, which is 0 and 1 once ``core_rst`` has
acted.

AXI4-Lite behaviour
-------------------

The slave serves one access at a time. It samples the address, and for a
write the data, at an ``aclk`` edge and raises the ready at the next
``aclk`` edge, so the handshake takes place at the third ``aclk`` edge at
which the access is offered, at the earliest. It takes the address and data of a write on the same edge,
once both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high. The command
reaches the core registers 2 ``clk`` cycles after the handshake, and the
write response follows after the write has taken effect, so a read that
follows a write's response returns the new value. When the slave is idle and has
sampled both a write (address and data) and a read, it serves the write
first. A response is held until the master
takes it.

.. list-table:: Responses
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Response and effect
   * - write with ``s_axil_wstrb`` other than 4'hf
     - SLVERR, nothing written
   * - any write while BUSY is 1
     - SLVERR, nothing written
   * - HDR write with base + length above 2,048
     - SLVERR, header unchanged
   * - write to STATUS or to an unmapped address
     - SLVERR, nothing written
   * - read of an unmapped address
     - SLVERR, data 0
   * - read of CTRL
     - OKAY, data 0
   * - any other access
     - OKAY


Meeting requests
================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the table says so and gives what
holds either way.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - record write and list read of the same index
     - A read whose issue decision falls in or before the cycle of the
       record's port handshake is issued and returns the old record. From the
       next cycle the index is in the ``jmem_rec_in`` register and then in the
       table, and reads of it are held. The table entry clears at the end of
       the cycle in which ``wr_done`` sits in the top's port register, and the
       held read issues in the cycle after and returns the new record. At the
       ports, a record whose handshake is at or before the edge of the START
       write's data handshake is always seen. For a record that arrives during the gather the order is free,
       and the prediction is made from either the whole old or the whole new
       record, never a mix.
   * - two records for one index in flight
     - Written in acceptance order, so the later record stays. A read of that
       index waits until both have landed.
   * - records of one index arriving without a break
     - A read of that index waits as long as its records keep arriving,
       because each enters the table before the previous one leaves. It
       issues within 4 cycles of the last accepted record of its index when
       its bank has a credit and no write takes its channel. The
       corrector sends each particle's record once per block step, which
       bounds the wait.
   * - list load and gather start
     - START closes the list port on the edge at which it lands in the
       registers. A word accepted on that edge is written on the next edge.
       The gather starts only when ``list_ready`` is low and the load register
       is empty, so every word accepted before ``list_ready`` fell is in the
       list memory before the first list read. No word is accepted while a
       start is pending or a gather runs.
   * - configuration write during a gather
     - Every write while BUSY is 1 (CTRL, SLOT_MASK, BLK_TIME, LIST_PTR, HDR)
       gets SLVERR and changes nothing, START included, so block time,
       headers and mask are constant from the start until the last word's
       handshake. Reads are answered normally. A gather ends after the last
       word's handshake at edge W, once the sequencer has finished and the ROB
       and the skid buffer are empty. BUSY clears at edge W+1. A
       configuration write whose command lands at edge W+2 or later is
       accepted, one that lands at edge W+1 is refused, and ``list_ready``
       rises at edge W+2.
   * - START while BUSY
     - SLVERR, the running gather is unaffected.
   * - header overrun
     - A header write with base + length above 2,048 gets SLVERR and leaves
       the header unchanged. Base + length equal to 2,048 is accepted. The
       length is field [27:16] (12 bits). Headers of different slots may
       overlap.
   * - empty list
     - A selected slot of length 0 gives one word with ``nbr_last`` = 1,
       ``nbr_empty`` = 1, ``nbr_data`` = 0 (index field included) and its slot
       in ``nbr_slot``. It takes an ROB entry and keeps its place in slot
       order, and no bank is read.
   * - empty mask
     - START with SLOT_MASK = 0 completes without an output word. BUSY stays
       1 for 2 ``clk`` cycles after the START lands and is 0 by the edge that
       raises that write's ``s_axil_bvalid``.
   * - AXI access when a core reset is pending or active
     - No ready is raised while ``rst_req`` or a quiesce stage is high, except
       ``s_axil_arready`` for a STATUS read, whose CORE_RESET bit follows the
       STATUS table.
       Other accesses wait without a handshake and are served after the
       reset. A waiting write does not block STATUS reads. A waiting read of
       another register blocks the read channel until the reset ends. An
       access whose ready was raised at the ``aclk`` edge before the slave saw
       ``rst_req`` completes its handshake at the first ``aclk`` edge after
       (edge 3 or 4 of the core reset sequence in the
       `specification <plan.rst>`_), its command lands by edge 6 and its
       response is given by edge 8, before ``core_rst`` acts at edge 9. No
       access is therefore accepted while any core logic is in reset, and an
       accepted access always completes. After the reset a ready is raised at
       the first ``aclk`` edge at which ``rst_req`` and every quiesce stage
       are low and no earlier access is still being served.
   * - AXI access when the AXI4-Lite reset acts
     - Handshakes complete normally until ``axi_rst`` acts. An access whose
       valid is withdrawn before its handshake, as a master entering reset
       withdraws it, is not performed and changes nothing. ``axi_rst`` clears
       every ready and valid output of the slave, and they stay low until it
       releases. A command already handed to the core lands whole, because
       the core reads it only on ``aclk`` edges. A response that arrives later
       is dropped. Core registers are kept.
   * - access in the first cycle after a reset
     - Served normally, after ``core_rst`` has fallen (core reset) or after
       ``axi_rst`` has released (AXI4-Lite reset).
   * - record or list word offered during a core reset
     - Not accepted. ``rec_ready`` and ``list_ready`` are low from the edge
       after ``rst_req`` rises until the edge after ``core_rst`` falls. Every
       record and word accepted before is written.
   * - ``nbr_ready`` falling with a word on the port
     - No transfer. The word stays on the port unchanged, with ``nbr_valid``
       high, until its handshake. The next word waits in the second skid
       register, and no word is lost or repeated.
   * - word on the ``nbr_`` port when the core reset acts
     - ``nbr_valid`` falls without a transfer and the word is dropped with
       the rest of the gather.
   * - list load with ``list_data[31]`` set
     - Only entry ``ptr`` is written, from bits [10:0], and the pointer
       advances by 1. Bits [30:16] are ignored, and the entry after it keeps
       its contents.
   * - pointer wrap
     - The pointer counts modulo 2,048. A word loaded at ``ptr`` = 2047 with
       bit 31 clear writes entry 2047 and entry 0 and leaves the pointer
       at 1.
   * - LIST_PTR write and a load word on the same edge
     - The AXI4-Lite value wins. The word is written at the old pointer, and
       its advance is dropped. Words written later start from the new
       pointer. At the ports, words accepted before the write's data
       handshake use the old pointer sequence and words accepted after its
       response use the new one. Between the two the split is free. Each word
       lands whole at consecutive entries of one sequence. The host should
       write LIST_PTR with LOAD_EMPTY = 1 and no word offered.
   * - ``s_axil_wstrb`` not all ones
     - SLVERR and nothing written, also for CTRL and LIST_PTR.
   * - address bits [1:0] other than 0
     - Ignored. The access goes to the register at ``addr[7:2]``.
   * - read and write of one register offered together
     - The write is served first, and the read returns the new value.
