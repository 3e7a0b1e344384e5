==========================================
Margin on both Liberty revisions, top ECO
==========================================

Both levels of ``be69fbb`` (partition ``f34f0fd``) signed off with two thin
places: the partition's setup was +0.100 ns and the top's fast hold +0.012 ns.
On the kit's own standard-cell Liberty (revision 0.1.4, ``libs.ref``), which
is later than the flow's and sign-off's (0.1.3), flat timing failed at
-0.025 ns setup and -0.016 ns hold. The top's timing ECO could not run, so no
late fix could go into the routed top. This record covers the causes, the
fixes and the layouts built with them.

Partition setup
===============

The failing paths ran from the predictor's axis select register
``u_pred/stage[4]`` into ``align_pos`` in every partition. On 0.1.4::

   4.414 ^ u_bank2/u_pred/stage[4]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)     7 loads, 0.161 pF
   5.578 v u_bank2/u_pred/_21381_/Y (sg13g2_nor2_1)                   8 loads, 0.138 pF
   6.845 ^ u_bank2/u_pred/_21400_/Y (sg13g2_inv_1)                    8 loads, 0.162 pF
  10.453 ^ u_bank2/u_pred/_22106_/Y (sg13g2_nor2_1)                   1 load, 0.118 pF, 1.51 ns slew
                                                         slack -0.025 (VIOLATED)

Every gate on the path has the smallest drive and a long wire, and the flop
and two gates each take more than a nanosecond. The flow repaired setup to a
margin of zero, so the repair stopped once these paths reached +0.1 ns on the
flow's Liberty and left the weak gates in place. The later revision times
such gates at high slew up to 0.13 ns slower. The partition now repairs setup
to 0.2 ns (``SETUP_SLACK_MARGIN`` in ``flow/bank/config.mk``), at the clock
tree, at global routing and in the ECO on the routed database. The select
register was not copied in the RTL, since the repair sized the path.

The first build with the margin failed sign-off on one load: the record
macro's read data pin ``u_mem3/u_macro/A_DOUT[42]`` drove 68.42 fF against
64 fF. The ECO's hold round judges the read data pins before it legalizes and
routes its edits again, and rerouting lengthened that wire after the check.
The setup round (``flow/bank/eco_setup.tcl``) now repeats the check on the
hold round's extraction and buffers each read data pin over 58 fF. It
buffered ``u_mem1/u_macro/A_DOUT[50]`` (59.7 fF) and ``u_mem3/u_macro/A_DOUT[42]``
(68.4 fF).

Top hold
========

The worst hold path of ``be69fbb`` at the fast corner has no logic::

   1.192    1.192   clock network delay (propagated)
   1.346 v u_rec_in/rin_data[89]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.348 v u_rob/g_entry[3].word[110]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   1.443    1.443   clock network delay (propagated)
            0.012   slack (MET)

It is a scan connection, and its hold rests on the 0.25 ns by which the
capture register's clock follows the launch register's. The top repairs hold
once before global routing, on the sign-off SDCs with placement parasitics
and a margin of 0.1 ns (``make top-hold``, +0.109 ns there), and the routed
and extracted top then held +0.012 ns. The repair that decides hold must work
on the extracted layout, which is the ECO's job. The ECO now repairs hold to
0.08 ns on the extracted top, first on the flow's SDC at both corners and
then in one session each for ``func`` and ``shift`` at the fast corner
(``TOP_ECO_HOLD_MARGIN``, ``TOP_ECO_HOLD_SESSIONS`` in ``flow/top/top.mk``).
The path above reads 0.028 ns less on 0.1.4, so 0.08 ns covers both
revisions.

Top ECO
=======

``make top-eco`` stopped in its incremental detailed route::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1014.72) end=(14.4, 1013.46), layer Metal3 on net s_axil_rvalid
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3340.8, 1144.08) end=(3523.2, 1144.5), layer Metal3 on net nbr_data[82]

The ECO extracts the layout in its own session, and ``extract_parasitics``
rewrites each routed wire in place as one path from the driver, with the
router's patch rectangles dropped. The router writes each segment and via as
a path of its own. Decoded from the database, one net before and after::

   route.odb:   PATH Metal3  POINT_EXT (960,1018920,0)  POINT (13920,1018920)
                PATH Metal3  POINT (13920,1018920)  POINT (13920,1019340)
   extracted:   PATH Metal1 (13920,1025220) ITERM output4585/X  TECH_VIA Via1_YY
                POINT (13920,1019340)  TECH_VIA Via2_YX
                POINT (13920,1018920)  POINT_EXT (960,1018920,0)  BTERM s_axil_rdata[31]

The router's reader checks for a turn only when the next point is a plain
point, so a turn into an extended point at a port or macro pin becomes one
diagonal segment. It also takes the wrong layer for segments after a via
down. Read back in the same way, the extracted database had 428 nets with a
diagonal segment and 19,656 nets with segments on the wrong layer, against
none in ``route.odb``, and 54,350 patches were gone. That explains the
earlier trial that routed every such net again and met 396,315 violations.

``flow/top/eco.tcl`` and ``flow/top/eco_hold.tcl`` now copy each routed wire
into its net's global wire before extraction and put it back once the SPEF is
read. The restored wires were byte-identical to ``route.odb`` on all 30,461
nets, and the SPEF was identical to a plain extraction. The changed nets'
wires are also destroyed before ``global_route -end_incremental``. On the
routed top of ``be69fbb`` the ECO then ran to the end: 9 hold buffers, 18
nets routed again, 38, 25, 22 and 0 violations in passes 0 to 3, no antenna
violation, hold from +0.012 to +0.052 ns at a margin of 0.05 ns and +0.083 ns
after a ``func`` fast session at 0.08 ns, setup unchanged at +0.342 ns. The
final stage now takes the ECO's database (``TOP_FINAL_FROM = eco``).

Two faults of the ECO came out on the rebuilt top. Its ``remove_fillers``
also took the 602 decap cells that the flow places before detailed routing,
and the fill after the repair put back none, so the ECO now removes only the
cells of ``FILL_CELLS``. The first whole sign-off run of the rebuilt top then
failed on clock slew alone::

   fail slew/func/typ_1p20V_25C: 151.14 ps (at most 150), u_rob/g_entry[5].word[166]$_DFF_P_/CLK; 3 of 3815 pins over

The reorder buffer's gated trees end in leaf nets from a ``sg13g2_buf_16``
to six data registers, 480 to 660 um away. On the flow's extraction the
registers of entries 5, 1 and 0 read 190, 174 and 154 ps at the slow corner.
The ECO now gives each clock net with a register pin over 150 ps at the slow
corner a ``sg13g2_buf_8`` at the centre of its loads, ahead of the hold
repair, which then sees the later clock. It buffered the three ``data_clk``
leaf nets of entries 0, 1 and 5.

Result
======

The top was rebuilt from synthesis on the partition of ``37f7985``, with the
ECO as its final stage (``make top-gds``). The ECO's first session put in
three clock buffers and 14 hold buffers, routed 34 nets again (255, 83, 93
and 0 violations in passes 0 to 3, no antenna violation), and the ``func``
and ``shift`` fast sessions found hold at +0.080 ns and had nothing to repair.

.. list-table:: Flow's final timing of the top (ns)
   :header-rows: 1

   * - Figure
     - ``be69fbb``
     - ``14a95a8``
   * - func slow setup
     - +0.342
     - +0.371
   * - func fast hold
     - +0.012
     - +0.081
   * - shift fast hold
     - +0.012
     - +0.081

Flat timing over both levels on the sign-off netlists and SPEF of the
partition of ``37f7985`` and the top of ``14a95a8`` (``make check-flat-timing
check-flat-timing-kit``), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Session
     - 0.1.3, ``be69fbb``
     - 0.1.4, ``be69fbb``
     - 0.1.3, ``14a95a8``
     - 0.1.4, ``14a95a8``
   * - func slow setup
     - +0.111
     - -0.025
     - +0.367
     - +0.211
   * - func fast hold
     - +0.012
     - -0.016
     - +0.069
     - +0.024
   * - shift fast hold
     - +0.012
     - -0.016
     - +0.069
     - +0.023

The worst hold on 0.1.4 is now an input port path (``list_data[26]`` into
``u_list_mem/load_upper[10]``, +0.024 ns), followed by a path inside each
partition (``u_pred/meta_tag[0]`` into ``u_port/req_data_q[154]``, +0.038
ns). The flat clock tree reads 3.554 ns of insertion and 0.654 ns of skew at
the slow corner (``make check-clock-tree``), against 3.380 and 0.522 ns on
``be69fbb``: the three clock leaf buffers make the latest registers later.
The skew keeps 46 ps to the 0.7 ns limit.

.. list-table:: Sign-off of the final layouts (``signoff run --record``)
   :header-rows: 1

   * - Figure
     - ``jmem_bank``, ``37f7985``
     - ``jmem``, ``14a95a8``
   * - func setup slow / typ / fast (ns)
     - +0.104 / +0.613 / +0.908
     - +0.371 / +2.115 / +2.819
   * - func hold slow / typ / fast (ns)
     - +0.251 / +0.149 / +0.076
     - +0.275 / +0.159 / +0.081
   * - shift setup slow / fast (ns)
     - +21.864 / +23.029
     - +20.127 / +22.325
   * - clock latency, skew, slew
     - 1.888 ns, 0.333 ns, 63.4 ps
     - 3.285 ns, 0.615 ns, 104.7 ps
   * - static IR drop at 1.0 times
     - 1.07 mV (0.089%) at 43.45 mW
     - 9.75 mV (0.81%) at 204.23 mW
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - verdict
     - SIGNOFF PASS, 29 checks; ``--release`` 30
     - SIGNOFF PASS, 30 checks; ``--release`` 31

TNS is 0 in every mode and corner at both levels. At 1.25 times the load
(``make report-power``) the top's worst drop is 12.18 mV and the partition's
1.34 mV, and the top's drop at a partition's pins plus the partition's own is
at most 4.82 mV, against 24 mV. The worst electromigration line is 0.751 at
the top and 0.312 in the partition (``make check-em``).

Not checked
===========

No clean-checkout ``make signoff`` was run. The layouts were built by the keyed
targets, stage by stage, from the committed files of each commit named.
