===========================================
Equal registers and the top's ``rtl`` check
===========================================

The top laid out from the RTL of ``b3a7fcd`` (``runs/repair_layout.rst``)
passed every sign-off check but ``rtl``::

   FAIL  rtl
     outputs    1 of 241 outputs differ from the RTL: s_axil_awready
     registers  99 of 3805 registers' next states differ from the RTL: u_seq.lowest,
                u_axil.aw_addr[0], u_axil.aw_addr[1], u_axil.aw_addr[2], u_axil.aw_addr[3] and 94 more
     note: 39 registers of the RTL have no partner: u_seq.lowest[30], ...
     note: 32 registers of the final netlist have no partner: u_seq.lowest[0], ...

Cause
=====

The 39 registers of the RTL without a partner are the 32 bits of
``u_seq.lowest`` and seven registers that the synthesized netlist does not
hold at all: ``s_axil_awready``, ``u_seq.remaining[0]`` and
``u_seq.cur_slot[4:0]``. Each of those seven has the same next state and
reset as another register, and Yosys merged each pair into one flop:

.. list-table::
   :header-rows: 1

   * - Register of the RTL
     - Kept flop
     - Why they are equal
   * - ``u_axil.s_axil_awready``
     - ``u_axil.s_axil_wready``
     - both rise in ``IDLE`` on the same write and fall in ``ACCEPT``
   * - ``u_seq.cur_slot[4:0]``
     - ``u_seq.read_slot[4:0]``
     - both load ``source_slot`` on every read decision
   * - ``u_seq.remaining[0]``
     - ``u_seq.lowest[0]``
     - slot 0 is always the lowest when it is selected, so both load
       ``slot_mask[0]`` at a start and clear on the next slot step

With ``remaining[0]`` folded into ``lowest[0]``, the check paired no bit of
``lowest`` on either side. Every register whose next state reads the
unpaired ones (the sequencer's slot walk, entry and reservation counters,
and the AXI4-Lite write address and ``aw_seen``, which read
``s_axil_awready``) was then left unproved. The bench passed on the final
netlist (``gatesim``), and the routed database without the ECO failed the
same way.

Fix
===

Commit ``fb6530e`` removes the three duplicates from the RTL, so that
synthesis has nothing to merge:

- ``s_axil_awready`` is a wire driven by the ``s_axil_wready`` register;
- the sequencer's current slot is ``read_slot``;
- ``remaining`` holds bits 31 to 1, and ``lowest[0]`` stands for bit 0.

Behaviour from reset is unchanged. On ``fb6530e`` the top bench passed 12 of
12 runs with coverage and mutants (``signoff run signoff/jmem.toml --only
lock,design,bench,coverage,mutants``), with the same figures as on
``b3a7fcd`` (``list64_cycles`` 164, stride-32 list 156, 2,048 entries 4,727
cycles, latency 17), and the depth sweep repeated every figure
(``runs/rob_depth.rst``).

Before the new layout was routed, ``signoff run --only rtl`` was run on the
placed top of ``fb6530e`` with a configuration outside the repository that
named ``placed.odb`` in place of ``final.odb``. Every item passed in 30 s,
against 1,273 s for the failing check on the old layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Layout of ``b3a7fcd``
     - Placed top of ``fb6530e``
   * - outputs
     - 240 of 241
     - 241 of 241
   * - registers (next state)
     - 3,706 of 3,805
     - 3,836 of 3,836
   * - clocks, resets
     - 3,805 of 3,805
     - 3,836 of 3,836
   * - macro inputs
     - 1,476 of 1,476
     - 1,476 of 1,476
