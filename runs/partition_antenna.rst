=====================================
Antenna ratio of a partition input
=====================================

The top of ``a652020`` (``runs/equal_registers.rst``) passed sign-off at both
levels, and the flat antenna check on its merged GDS failed on one net::

   ANTENNA FAIL: crossing net net17692 (partition pin u_bank0/req_data[77]) at Metal4,
   Ant.b_Metal4 ratio 216.1, gates u_bank0/hold8580/A
     per layer: m1_ratio 2.8 m2_ratio 12.9 m3_ratio 31.3 m4_ratio 169.0

Cause
=====

``net17692`` runs from ``max_cap17694`` in the band to ``req_data[77]`` of
``u_bank0``, ``u_bank1`` and ``u_bank3``. Inside ``u_bank0`` the pin's only
gate is the hold buffer ``hold8580``, which joins the pin on Metal4, the pin
layer. The routed top of ``a652020`` reached that pin on a Metal4 wire of
89 um (x 1381.44 um, y 1302.00 to 1391.04 um). The driver and the partition
diode ``partition_diode_252`` beside the pin joined that wire only through
Metal5 (a Via4 at each end), so at Metal4 the gate saw the whole wire and no
diffusion. The stricter deck counts a diode only from the layer that joins
it.

``check_antennas`` read the same pin at 163.4 on Metal4, against 200. It
counts the top's wire over the pin's gate area, and nothing of the
partition's own metal below the pin (31.3 on Metal3, 12.9 on Metal2 and 2.8
on Metal1 in the flat check). Adding that metal to the pin in the database
(``addPartialMetalAreaEntry``) left its reading at 163.4, so the checker
cannot be told. The partition's abstract gives the same figure per input as
``ANTENNAMAXAREACAR`` (48.86 at Metal4 for ``req_data[77]``).

Fix
===

The top's antenna margin step (``flow/top/antenna_margin.tcl``, sourced by
every ECO session) adds that inside ratio to what ``check_antennas`` reads at
a partition input, for each layer at or above the one where the input's gate
joins, unless a diffusion inside joins the pin at or below that layer. Both
layers come from the final abstract. Every input within 5% of the rule then
gets a diode beside its pin and a new route, as cell inputs already did, for
up to three rounds, and the session stops (FLW-1053) if a partition input
stays within 5%.

On the top of ``a652020`` the step flags ``u_bank0/req_data[77]`` at 212.26
and no other partition input. The next readings are 164.32
(``u_bank2/req_data[175]``), 153.40 (``u_bank0/req_data[88]``) and 152.91
(``u_bank3/req_data[209]``), and none of them changes in the new build.
``u_bank2/req_data[25]``, whose inside ratio is 258.47, is left out, since its
gate joins at Metal5 together with a diffusion of 2.0 um2.

The first ECO with the step stopped after its first routing::

   Error: eco.tcl, 188 invalid command name "NULL"

The check after each round looked up every gate in the report, and
``findITerm`` returns ``NULL`` for cell names such as
``u_rec_in/rin_data[83]$_DFF_P_/D``. The filter now skips a name that is not
found, as the diode step already did. The second ECO, at ``6d1cc2d``, ended
clean.

Result
======

In the ECO of ``6d1cc2d`` the step put ``margin_diode_2`` at
(1380.96, 1372.14) um, below the pin, and the router joined it to the
Metal4 wire by a Via1 to Via3 stack at y 1372.98 um. The driver now joins
that wire on Metal3. The ECO also gave diodes to ``u_seq/_6056_/B`` (197.86)
and ``u_axil/_871_/A1`` (192.18), as before, and the hold sessions found no
input within 5%.

The flat antenna check on the merged GDS of that build::

   antenna deck: wall 1554 s, exit 0
   check-antenna-flat: PASS, 0 markers on 0 nets (0 crossing, 0 top-only, 0 partition-only), 0 not mapped

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of ``26da35d`` (``a652020``)
     - ECO of ``6d1cc2d``
   * - ``u_bank0/req_data[77]``, flat check
     - 216.1 on Metal4 (8 markers)
     - no marker
   * - the same pin, margin step (``check_antennas`` plus inside ratio)
     - 212.26 against 200
     - 241.35 against 177,468, since the diode joins at Metal4
   * - top placed cells
     - 32,261
     - 32,262
   * - func setup slow, hold fast, shift setup slow (flow's final timing)
     - +0.531, +0.080, +14.582
     - +0.531, +0.080, +14.582

Both levels then passed ``signoff run --release`` at ``d348955`` with every
own check (``runs/release_1_4.rst``). The readings of the margin step on
``a652020``'s top were taken by sourcing the step's procedure in a session
on that database; only its first ECO run and the one that passed were made
with the step in the flow.
