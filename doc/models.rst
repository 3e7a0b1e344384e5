Protocol models
===============

The store's ordering rules are checked by two Murphi models in ``model/``,
explored exhaustively by rumur. ``make model`` generates each verifier with
two threads, compiles it and fails if the verifier reports an error or runs
longer than five minutes. The target is not part of CI.

Message model
-------------

``model/store_messages.m`` describes the store as messages between the
``jmem_rec_in`` register, the pending-write table, the issue stage, the bank
channels and the ROB, with no notion of a cycle. Every component acts in any
order. The bank channel is a FIFO that the bank serves in order, the write
acknowledge and the credit travel back on their own paths, and the predictor
writes the ROB when it takes a record from the record buffer.

Each record carries a version number of its index. The version of the latest
accepted record is kept beside the memory, and a read takes that version as
its expected value when it is issued. A record counts as accepted when it
enters ``jmem_rec_in``.

Checks:

* A table entry is freed only by the acknowledge of its own write (entry,
  index and version match), and a record in ``jmem_rec_in`` always finds a
  free entry.
* An ROB entry is written only by the read that owns it, once, and the read
  returns the expected version.
* The ROB releases entries in list order, and the entry at issue is always
  free (no list entry waits for ROB space after its read).
* No message arrives where it is not expected: a credit at a full counter, a
  read at a full record buffer, an acknowledge for a free entry, a return for
  an entry that is not waiting.
* From every reachable state the store can drain to idle (deadlock freedom).
* A run that may freeze the read side (no list read, no read issue, no
  release) drains every pending write from any state. Writes therefore depend
  on no ROB space, credit or ``nbr_ready``, and a read stalled on a pending
  write clears.

Cycle model
-----------

``model/store_cycles.m`` fires one rule per clock cycle. The rule's parameters
are the inputs of that cycle: a record at the port (any index or none), the
index of the list entry read in that cycle and ``nbr_ready``. Every register of
the plan's pipeline is modelled.

.. list-table::
   :header-rows: 1

   * - cycle
     - registers
   * - 0
     - list read, ROB reservation
   * - 1
     - list capture
   * - 2
     - issue register, table compare against the table and ``jmem_rec_in``,
       credit, ROB allocation, channel arbitration (the write wins)
   * - 3
     - bank request register
   * - 4
     - SRAM access, ``wr_done``
   * - 5
     - record capture, write acknowledge in the top's port register
   * - 6 on
     - record buffer of two, predictor taking a record every third cycle,
       ``req_credit``, return register, top's return port register
   * - then
     - ROB write, in-order release into the two-entry east skid buffer,
       ``nbr_ready`` port register, late select of the shown word

The list pipeline stalls as a whole: the issue register holds while its entry
cannot issue, the capture register holds while the issue register is full,
and a list entry is read only when the capture register frees and the ROB
entries in use plus the entries in capture and issue leave one free. The write
in ``jmem_rec_in`` is driven on its bank's channel in the cycle it sits there,
and its index is in the table from the next cycle until the cycle after its
acknowledge sits in the top's port register. ``rec_ready`` is a register set
when the table entries in use plus the record in ``jmem_rec_in`` leave one
free. The predictor's ten-cycle latency is reduced to its three-cycle
occupancy followed by the return register.

The cycle model checks the properties of the message model and in addition:

* A read stalled by a pending write issues within four cycles of the last
  accepted record of its index (bound ``WAIT_BOUND``).
* A record handshake in the cycle a read of the same index is checked gives
  the read the old record (review finding R7). A cover property shows that
  the case is reached.
* Every east word is transferred exactly once and in list order.
* A word shown on the east port stays there unchanged, with ``nbr_valid``
  high, until it is transferred.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - message model
     - cycle model
   * - indices (bank = index mod 2)
     - 3
     - 3 for reads, 0 and 1 for records
   * - banks
     - 2
     - 2
   * - table entries
     - 2
     - 2
   * - ROB entries
     - 2
     - 2
   * - record buffer slots, credits
     - 2
     - 2
   * - channel depth
     - 1
     - (fixed pipeline)
   * - version numbers (modulo)
     - 3
     - 2
   * - list sequence numbers (modulo)
     - 2
     - 4

Indices 0 and 2 share bank 0, so a write and a read of different indices
collide on a channel, and two banks return out of order. These are the
smallest sizes at which both happen.

Decisions
---------

The models had to fix the following points, which the specification of
``jmem_rec_in``, ``jmem_issue`` and ``jmem_out`` must state.

East stage with a registered ``nbr_ready``. The port is a plain valid and
ready handshake, and a word is transferred at a clock edge where ``nbr_valid``
and ``nbr_ready`` are both high. Because ``nbr_ready`` enters a port register
first, the block learns only in the next cycle whether the word it showed was
taken. A skid buffer that pops on the registered ready alone sends a word
twice. The east stage therefore selects the shown word by the registered
ready, through a mux after its registers. The cycle model describes the east
stage of ``jmem_out`` as follows, with ``nbr_ready`` a free input in every
cycle.

.. list-table::
   :header-rows: 1

   * - register or signal
     - function
   * - ``ready_q``
     - ``nbr_ready`` at the previous edge
   * - ``shown``
     - ``nbr_valid`` at the previous edge
   * - ``entry0``, ``entry1``
     - the two skid entries
   * - ``head``
     - entry shown in the previous cycle
   * - ``count``
     - words held, including a word transferred at the previous edge
   * - ``taken = shown & ready_q``
     - the word shown in the previous cycle was transferred
   * - ``held = count - taken``
     - words still held
   * - ``entry[head ^ taken]``
     - word on the port, ``nbr_valid`` high while ``held`` is not 0
   * - ``held < 2``
     - the ROB may release a word into the buffer

The shown word changes in the same cycle in which the registered ready
reports the transfer, and a new word is written into the entry that is not
shown. ``make model-east-pop`` builds the cycle model with a buffer that shows
its head entry and pops when ``ready_q`` is high. Its run of 2026-12-22 found a
word sent twice in 14 cycles from reset (cycle 1 is the first after reset):

.. list-table::
   :header-rows: 1

   * - cycle
     - ``nbr_ready``
     - ``ready_q``
     - east port
   * - 12
     - 0
     - 0
     - word 0 enters the skid buffer
   * - 13
     - 1
     - 0
     - word 0 shown and transferred, the buffer keeps it
   * - 14
     - 1
     - 1
     - word 0 shown and transferred again, the buffer pops it

``make model-east-overwrite`` writes the released word into the shown entry
and fails the check that a shown word stays until its transfer.

Read starvation. A read of index i waits as long as records of index i keep
being accepted, because each one enters the table again before the previous
write leaves. The plan's statement that a stalled read always clears holds
only when records of that index stop. The models check that the read issues
within four cycles after the last accepted record of its index, and the
specification must state this bound and that the corrector sends each
particle's record once per block step.

Write issue cycle. The write is driven on its channel in the cycle its record
sits in ``jmem_rec_in``, and the table entry is taken at the end of that
cycle. ``rec_ready`` counts the record in ``jmem_rec_in`` against the table
and uses no bypass of an entry freed in the same cycle.

Results
-------

The figures below come from one run of ``make model`` on 2026-12-22 (rumur
2025.02.02, two threads, 5 min 39 s for both models with generation and
compilation) and one run each of ``make model-east-pop`` and ``make
model-east-overwrite`` on the same day (one thread). Times are the verifier's
own.

.. list-table::
   :header-rows: 1

   * - model
     - run
     - states
     - rules fired
     - time
     - result
   * - ``store_messages``
     - ``make model``
     - 12,087,792
     - 56,459,646
     - 195 s
     - no error, liveness proved
   * - ``store_cycles``
     - ``make model``
     - 1,638,187
     - 29,487,366
     - 124 s
     - no error
   * - ``store_cycles``, buffer popping on ``ready_q`` alone
     - ``make model-east-pop``
     - 78,206
     - 648,433
     - 4 s
     - word sent twice (expected)
   * - ``store_cycles``, new word written into the shown entry
     - ``make model-east-overwrite``
     - 66,313
     - 687,618
     - 6 s
     - shown word changed before its transfer (expected)

All cover properties were reached in the passing runs of ``make model``
(read waiting for a pending write, read issued beside a pending write of its
bank, record handshake in the cycle a read of its index is checked, write
taking the channel from a read, east word taken with two words held, east
word held while ``nbr_ready`` is low).

A variant of the message model without the compare against ``jmem_rec_in``
found no error within two minutes. In that model a read never shares a
channel with the write of the record in ``jmem_rec_in``, because the write
wins its bank's channel, and a read issued after the write is served after it
in channel order. The data check is therefore not shown failing in the
message model.

What the models leave out
-------------------------

* Slots, headers, ``nbr_last``, ``nbr_empty``, zero-length lists and the
  gather's end. The list is an endless stream of entries of any index.
* Two-entry list words. Each list read yields one entry and reserves one ROB
  entry.
* Record and prediction data other than the version number, and the
  predictor's arithmetic and its full latency.
* Resets, the AXI4-Lite slave and list loading.
* More than two banks, ROB depths above two and table sizes above two. The
  cycle model accepts records of indices 0 and 1 only, and counts versions
  modulo 2, so a read two versions off would go unseen there (the message
  model counts modulo 3).
* ROB writes from more than two returns in one cycle.
