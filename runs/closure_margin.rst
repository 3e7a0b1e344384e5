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
